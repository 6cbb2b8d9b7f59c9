# Tests of the clock balance plan on small trees written here
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PLANNER = os.path.join(ROOT, "flow", "scripts", "clock_balance.py")

# A port drives a root buffer with two branches: trunk_a (a pad in front of leaf_a) and trunk_b (leaf_b).
# NODE name master input_net output_net input_arrival output_arrival x y
TREE = """ROOT core_clk clk
NODE root sky130_fd_sc_hd__clkbuf_16 clk n_root 0.10 0.50 0 0
NODE trunk_a sky130_fd_sc_hd__clkbuf_16 n_root n_a 0.60 1.00 0 0
NODE clock_pad_1 sky130_fd_sc_hd__clkbuf_4 n_a n_pad 1.00 {pad_out} 0 0
NODE leaf_a sky130_fd_sc_hd__clkbuf_8 n_pad n_leaf_a {pad_out} 2.0 0 0
NODE trunk_b sky130_fd_sc_hd__clkbuf_16 n_root n_b 0.60 1.00 0 0
NODE leaf_b sky130_fd_sc_hd__clkbuf_8 n_b n_leaf_b 1.10 2.0 0 0
SINK n_leaf_a {late} a1/CLK
SINK n_leaf_a {late} a2/CLK
SINK n_leaf_b {early} b1/CLK
SINK n_leaf_b 3.70 b2/CLK
"""


def plan(tmp_path, text, *options):
    tree = tmp_path / "tree"
    tree.write_text(text)
    out = tmp_path / "plan"
    result = subprocess.run([sys.executable, PLANNER, str(tree), "--upper", "3.96", "--span", "0.56",
                             "--out", str(out), *options], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True, timeout=60)
    print(result.stdout)
    lines = out.read_text().splitlines()[1:] if out.exists() else []
    return result.returncode, result.stdout, lines


def test_late_pad_taken_out(tmp_path):
    code, report, lines = plan(tmp_path, TREE.format(pad_out="1.30", late="4.10", early="3.60"))
    assert code == 0
    assert lines == ["REMOVE clock_pad_1"]


def test_early_sinks_padded(tmp_path):
    code, report, lines = plan(tmp_path, TREE.format(pad_out="1.30", late="3.90", early="3.10"))
    assert code == 0
    assert lines == ["PAD sky130_fd_sc_hd__clkbuf_4 b1/CLK", "PAD sky130_fd_sc_hd__clkbuf_4 b1/CLK"]


def test_early_branch_padded_at_its_top(tmp_path):
    text = TREE.format(pad_out="1.30", late="3.90", early="3.30").replace("SINK n_leaf_b 3.70", "SINK n_leaf_b 3.32")
    code, report, lines = plan(tmp_path, text)
    assert code == 0
    assert lines == ["PAD sky130_fd_sc_hd__clkbuf_8 trunk_b/A"]


def test_balanced_tree_unchanged(tmp_path):
    code, report, lines = plan(tmp_path, TREE.format(pad_out="1.30", late="3.80", early="3.60"))
    assert code == 0
    assert lines == []


def test_report_only_writes_no_change(tmp_path):
    code, report, lines = plan(tmp_path, TREE.format(pad_out="1.30", late="4.10", early="3.60"), "--report-only")
    assert code == 0 and lines == [] and "take out clock_pad_1" in report


def test_unparsed_line_fails(tmp_path):
    code, report, lines = plan(tmp_path, TREE.format(pad_out="1.30", late="4.10", early="3.60") + "SINK n_b\n")
    assert code != 0 and "unparsed line" in report


def test_tree_without_timed_sink_fails(tmp_path):
    code, report, lines = plan(tmp_path, "ROOT core_clk clk\nSINK clk NA a/CLK\n")
    assert code != 0 and "no timed sink" in report
