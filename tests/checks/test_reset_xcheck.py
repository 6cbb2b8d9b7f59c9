# Tests of the reset check on units whose reset is lost

import json
import os
import shutil
import sys

import pytest

from test_checks import ROOT, expect_fail

LANE_COPY = "    pcc_reset_copy u_lane_reset (\n      .clk       (core_clk),\n      .rst_in_n  (core_rst_n),"
UPDATER_COPY = "  pcc_reset_copy u_updater_reset (\n    .clk       (core_clk),\n    .rst_in_n  (core_rst_n),"
ENGINE_RESET = "      .rst_n            (engine_rst_n),"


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


# Each of these leaves every control output known after reset, so only the comparison of the unit's own
# flops finds it. A copy without its clear still follows the synchroniser one edge later.
@pytest.mark.parametrize("old, new, unit", [
    (LANE_COPY, LANE_COPY.replace("(core_rst_n)", "(l == 5 ? 1'b1 : core_rst_n)"), "g_lane[5].u_lane:"),
    (UPDATER_COPY, UPDATER_COPY.replace("(core_rst_n)", "(1'b1)"), "u_updater:"),
    (ENGINE_RESET, ENGINE_RESET.replace("(engine_rst_n)", "(e == 1 ? 1'b1 : engine_rst_n)"), "g_engine[1].u_engine:"),
], ids=["lane 5 copy without clear", "updater copy without clear", "engine 1 reset cut"])
def test_reset_xcheck_unit_reset_lost(tmp_path, old, new, unit):
    sources = rtl_copy(tmp_path, "shamal_pcc.sv", old, new)
    expect_fail([sys.executable, os.path.join(ROOT, "checks", "reset_xcheck.py"), "--work", str(tmp_path / "work"),
                 "--sources", *sources], "reset_xcheck", [unit, "(power-up, clocks stopped)"])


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
                       "  pcc_reset_copy u_spare_reset (\n    .clk       (core_clk),\n    .rst_in_n  (core_rst_n),\n"
                       "    .sync_n    (core_rst_sync_n),\n    .scan_mode (scan_mode),\n    .rst_out_n (spare_rst_n)\n  );\n\n"
                       "  // Register file\n")
    expect_fail([sys.executable, os.path.join(ROOT, "checks", "reset_xcheck.py"), "--work", str(tmp_path / "work"),
                 "--sources", *sources], "reset_xcheck", ["u_spare_reset", "does not name"])
