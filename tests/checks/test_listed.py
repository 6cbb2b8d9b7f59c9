# Open item gate
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "checks" / "listed.py"


def run(tmp_path, text, key="equiv_rtl"):
    pending = tmp_path / "pending"
    pending.write_text(text)
    return subprocess.run([sys.executable, str(SCRIPT), key, str(pending)], capture_output=True, text=True)


def test_listed_key_passes(tmp_path):
    result = run(tmp_path, "equiv_rtl  no answer within the budget\n")
    assert result.returncode == 0 and "OPEN equiv_rtl" in result.stdout


def test_unlisted_key_fails(tmp_path):
    result = run(tmp_path, "shamal_pcc:slack:setup/func/ss  -0.2 ns\n")
    assert result.returncode == 1 and "does not list it" in result.stdout


def test_row_without_reason_fails(tmp_path):
    result = run(tmp_path, "equiv_rtl\n")
    assert result.returncode == 1
