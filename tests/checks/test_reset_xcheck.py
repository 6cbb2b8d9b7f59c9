# Tests of the reset check on units whose reset is lost

import json
import os
import shutil
import sys

import pytest

from test_checks import ROOT, expect_fail

LANE_COPY = ("    logic lane_rst_n;\n\n    pcc_reset_copy u_lane_reset (\n      .clk       (core_clk),\n"
             "      .rst_in_n  (core_rst_n),\n      .sync_n    (core_late_n),")
LANE_COPY_LATE = ("    logic lane_rst_n;\n    logic lane_late_n;\n\n"
                  "    always_ff @(posedge core_clk) lane_late_n <= core_late_n;\n\n"
                  "    pcc_reset_copy u_lane_reset (\n      .clk       (core_clk),\n      .rst_in_n  (core_rst_n),\n"
                  "      .sync_n    (l == 5 ? lane_late_n : core_late_n),")
UPDATER_COPY = ("  pcc_reset_copy u_updater_reset (\n    .clk       (core_clk),\n    .rst_in_n  (core_rst_n),\n"
                "    .sync_n    (core_late_n),")
ENGINE_RESET = "      .rst_n            (engine_rst_n),"
LATE_PHASE = "(power-up, tenth edge after the fall)"


def rtl_copy(folder, name, old, new):
    """Copy the RTL into the test's own folder and change one text in one file."""
    with open(os.path.join(ROOT, "design.json")) as handle:
        files = [os.path.join(ROOT, path) for path in json.load(handle)["files"]]
    sources = []
    for path in files:
        copy = str(folder / os.path.basename(path))
        shutil.copy(path, copy)
        sources.append(copy)
    changed = str(folder / name)
    with open(changed) as handle:
        text = handle.read()
    assert text.count(old) == 1, f"{old!r} is not found once in {name}"
    with open(changed, "w") as handle:
        handle.write(text.replace(old, new))
    print("changed", changed, flush=True)
    return sources


# Each of these is found by the comparison of the unit's own flops while the copies are asserted.
# A copy one edge late still resets its unit, one cycle after the others.
@pytest.mark.parametrize("old, new, unit", [
    (LANE_COPY, LANE_COPY_LATE, "g_lane[5].u_lane:"),
    (UPDATER_COPY, UPDATER_COPY.replace("(core_late_n)", "(1'b1)"), "u_updater:"),
    (ENGINE_RESET, ENGINE_RESET.replace("(engine_rst_n)", "(e == 1 ? 1'b1 : engine_rst_n)"), "g_engine[1].u_engine:"),
], ids=["lane 5 copy one edge late", "updater copy never asserts", "engine 1 reset cut"])
def test_reset_xcheck_unit_reset_lost(tmp_path, old, new, unit):
    sources = rtl_copy(tmp_path, "shamal_pcc.sv", old, new)
    expect_fail([sys.executable, os.path.join(ROOT, "checks", "reset_xcheck.py"), "--work", str(tmp_path / "work"),
                 "--sources", *sources], "reset_xcheck", [unit, LATE_PHASE])


# A stream gate that closes only on clock edges has no flop that the core reset clears at once
def test_reset_xcheck_stream_gate_on_edges(tmp_path):
    sources = rtl_copy(tmp_path, "shamal_pcc.sv", "  pcc_reset_sync #(.SYNC_ASSERT(1'b0)) u_stream_gate (",
                       "  pcc_reset_sync #(.SYNC_ASSERT(1'b1)) u_stream_gate (")
    expect_fail([sys.executable, os.path.join(ROOT, "checks", "reset_xcheck.py"), "--work", str(tmp_path / "work"),
                 "--sources", *sources], "reset_xcheck", ["no flop with the reset", "u_stream_gate"])


# A unit that a configuration adds must be named in full
@pytest.mark.parametrize("unit", ["u_power=rst_n,core", "=rst_n,core,at once", "u_power=rst_n,both,at once"],
                         ids=["no assertion", "no pattern", "unknown pins"])
def test_reset_xcheck_malformed_unit(tmp_path, unit):
    expect_fail([sys.executable, os.path.join(ROOT, "checks", "reset_xcheck.py"), "--work", str(tmp_path / "work"),
                 "--unit", unit], "reset_xcheck", ["is not PATTERN=INPUT,PINS,ASSERTION"])


# A reset flop in a unit that no row names stops the check
def test_reset_xcheck_unnamed_unit(tmp_path):
    sources = rtl_copy(tmp_path, "shamal_pcc.sv", "  // Register file\n",
                       "  logic spare_rst_n;\n\n"
                       "  pcc_reset_sync u_spare_reset (\n    .clk       (core_clk),\n    .rst_in_n  (core_rst_n),\n"
                       "    .scan_mode (scan_mode),\n    .rst_out_n (spare_rst_n)\n  );\n\n"
                       "  // Register file\n")
    expect_fail([sys.executable, os.path.join(ROOT, "checks", "reset_xcheck.py"), "--work", str(tmp_path / "work"),
                 "--sources", *sources], "reset_xcheck", ["u_spare_reset", "does not name"])
