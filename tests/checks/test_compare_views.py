# View comparison checks

import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "scripts" / "compare_views.py"
CASE = ROOT / "tests" / "cases" / "views_compare" / "reference"


def run(reference, views):
    result = subprocess.run([sys.executable, str(SCRIPT), str(reference), str(views), "--design", "block"],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def copy_case(tmp_path):
    views = tmp_path / "views"
    shutil.copytree(CASE, views)
    return views


def edit(path, old, new):
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new))


def test_equal_views_pass(tmp_path):
    status, output = run(CASE, copy_case(tmp_path))
    assert status == 0, output
    assert "largest difference 0" in output


def test_timing_difference_is_reported(tmp_path):
    views = copy_case(tmp_path)
    edit(views / "block_ss.lib", '"1.250"', '"1.262"')
    status, output = run(CASE, views)
    assert status == 0, output
    assert "largest difference 0.012" in output
    assert "cell_rise" in output


def test_moved_pin_fails(tmp_path):
    views = copy_case(tmp_path)
    edit(views / "block.lef", "RECT 99.0 20.0 100.0 20.6", "RECT 99.0 21.0 100.0 21.6")
    status, output = run(CASE, views)
    assert status == 1
    assert "pin data differs" in output


def test_changed_obstruction_fails(tmp_path):
    views = copy_case(tmp_path)
    edit(views / "block.lef", "RECT 10.0 2.0 11.0 48.0", "RECT 10.0 2.0 12.0 48.0")
    status, output = run(CASE, views)
    assert status == 1
    assert "obstructions differ" in output


def test_changed_size_fails(tmp_path):
    views = copy_case(tmp_path)
    edit(views / "block.lef", "SIZE 100.0 BY 50.0", "SIZE 100.0 BY 52.0")
    status, output = run(CASE, views)
    assert status == 1


def test_changed_arc_fails(tmp_path):
    views = copy_case(tmp_path)
    edit(views / "block_ss.lib", "rising_edge", "falling_edge")
    status, output = run(CASE, views)
    assert status == 1
    assert "falling_edge" in output


def test_missing_view_fails(tmp_path):
    views = copy_case(tmp_path)
    (views / "block_ss.lib").unlink()
    status, output = run(CASE, views)
    assert status == 1
    assert "no block_ss.lib" in output


def test_antenna_area_is_listed(tmp_path):
    reference = copy_case(tmp_path)
    views = tmp_path / "views_new"
    shutil.copytree(reference, views)
    lef = (reference / "block.lef").read_text()
    pin = lef.index("PIN ", lef.index("MACRO"))
    line_end = lef.index("\n", pin)
    (reference / "block.lef").write_text(lef[:line_end + 1] + "    ANTENNAGATEAREA 0.4950 ;\n" + lef[line_end + 1:])
    (views / "block.lef").write_text(lef[:line_end + 1] + "    ANTENNAGATEAREA 0.9900 ;\n" + lef[line_end + 1:])
    status, output = run(reference, views)
    assert status == 0, output
    assert "antenna areas differ on 1 pins" in output
