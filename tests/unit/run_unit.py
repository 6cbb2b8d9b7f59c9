#!/usr/bin/env python3
"""Build and run the unit testbenches in Verilator."""

import argparse
import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
MODELS = ROOT / "tests" / "unit" / "models"

# The whole RTL as the design description lists it
DESIGN_FILES = json.loads((ROOT / "design.json").read_text())["files"]

# Sources of each bench, after the bench itself
BENCHES = {
    "lane": [
        "rtl/pcc_fir_lane.sv",
        "rtl/pcc_complex_mult.sv",
        "rtl/pcc_prefix_adder.sv",
        "rtl/pcc_clock_gate.sv",
        "rtl/pcc_sram_256x32.sv",
        "tests/unit/models/sky130_fd_sc_hd__sdlclkp_2.sv",
        "tests/unit/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
    ],
    "canceller": [
        "rtl/pcc_canceller.sv",
        "rtl/pcc_prefix_adder.sv",
        "rtl/pcc_clock_gate.sv",
        "tb/pcc_tb_queue_check.sv",
        "tests/unit/models/sky130_fd_sc_hd__sdlclkp_2.sv",
    ],
    "axil": [
        "rtl/pcc_axil_slave.sv",
        "rtl/pcc_regs.sv",
        "rtl/pcc_reset_sync.sv",
        "rtl/pcc_reset_late.sv",
        "rtl/pcc_reset_copy.sv",
        "rtl/pcc_sequencer.sv",
        "rtl/pcc_clock_gate.sv",
        "tests/unit/models/sky130_fd_sc_hd__sdlclkp_2.sv",
    ],
    "reset_window": DESIGN_FILES + [
        "tests/unit/models/sky130_fd_sc_hd__sdlclkp_2.sv",
        "tests/unit/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
        "tests/unit/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv",
    ],
}

# Runs that must fail, with the message that shows the check caught the fault
NEGATIVE = {
    "lane": [
        ("+bad_delta", "delta for tap"),
        ("+bad_order", "fetch of tap"),
        ("+bad_pending", "not issued ahead of the clearing"),
    ],
    "canceller": [
        ("+bad_round", "cleaned sample"),
        ("+bad_pointer", "estimate queue pointer at 3"),
        ("+bad_late", "late_event 1 in cycle"),
    ],
    "axil": [
        ("+bad_ready_clear", "master counted 1, slave took 0"),
        ("+bad_ready_clear", "between axil_clk edges"),
        ("+bad_ready_gate", "ready high at axil_clk edge 3"),
        ("+bad_cut_okay", "cut short by the core reset got 0"),
        ("+bad_no_strobe", "write with no strobe to 000c: delay_wr pulsed"),
        ("+bad_no_hold", "with the register file in reset"),
    ],
    "reset_window": [
        ("+bad_lane_reset", "lane 0 is in reset before the access was done in its bank"),
        ("+bad_read_reset", "the sequencer gives the STATUS value with its reset asserted"),
    ],
}


def build(name, build_dir, trace):
    bench = f"tests/unit/{name}_tb.sv"
    obj = build_dir / name
    command = [
        "verilator", "--binary", "--timing", "--assert", "-j", "2", "-Wno-fatal",
        "--x-assign", "unique", "--x-initial", "unique",
        "--top-module", f"{name}_tb", "-Mdir", str(obj),
    ]
    if trace:
        command.append("--trace")
    command += [str(ROOT / f) for f in [bench] + BENCHES[name]]
    print(f"run_unit: building {name} in {obj}", flush=True)
    result = subprocess.run(command, cwd=build_dir, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        return None
    return obj / f"V{name}_tb"


def run(binary, build_dir, plusargs, seed):
    command = [str(binary), f"+verilator+seed+{seed}", "+verilator+rand+reset+2"] + plusargs
    result = subprocess.run(command, cwd=build_dir, capture_output=True, text=True,
                            timeout=120)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("benches", nargs="*", default=sorted(BENCHES))
    parser.add_argument("--build", default=str(ROOT / "build" / "unit"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trace", action="store_true")
    args = parser.parse_args()
    build_dir = pathlib.Path(args.build).resolve()
    build_dir.mkdir(parents=True, exist_ok=True)

    failures = 0
    for name in args.benches:
        binary = build(name, build_dir, args.trace)
        if binary is None:
            print(f"run_unit: {name} FAIL (build)")
            failures += 1
            continue

        plusargs = ["+trace"] if args.trace else []
        code, output = run(binary, build_dir, plusargs, args.seed)
        print(output, end="")
        if code == 0 and f"{name}_tb: PASS" in output:
            print(f"run_unit: {name} PASS")
        else:
            print(f"run_unit: {name} FAIL (exit {code})")
            failures += 1

        # Show that the bench catches a planted fault
        for plusarg, message in NEGATIVE[name]:
            code, output = run(binary, build_dir, [plusarg], args.seed)
            if code != 0 and message in output and f"{name}_tb: PASS" not in output:
                print(f"run_unit: {name} {plusarg} fails as it must ({message})")
            else:
                print(output, end="")
                print(f"run_unit: {name} {plusarg} FAIL (the planted fault went unseen)")
                failures += 1

    print(f"run_unit: {failures} failure(s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
