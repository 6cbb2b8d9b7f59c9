#!/usr/bin/env python3
"""Top-level bench with the checks bound inside the RTL."""

import argparse
import json
import os
import re
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
CLOCK_GATE = ROOT / "tests" / "unit" / "models" / "sky130_fd_sc_hd__sdlclkp_2.sv"
KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref"
KIT_SRAM = KIT / "sky130_sram_macros" / "verilog"
MACROS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]

# Checks that look inside the RTL, which the bench of design.json may not do
INSIDE_CHECKS = ["tb/pcc_tb_queue_check.sv"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="*", help="plusargs of the runs, as in design.json (default: every run)")
    parser.add_argument("--patch", help="build on a copy of the RTL with this patch applied")
    parser.add_argument("--expect-fail", metavar="TEXT",
                        help="pass only if a run fails with a BENCH FAIL or error line that holds TEXT")
    parser.add_argument("--build", default=str(ROOT / "build" / "bench_checks"))
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    work = pathlib.Path(args.build).resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Copy the RTL and apply the patch to the copy, never to rtl/
    rtl = [ROOT / name for name in design["files"]]
    if args.patch:
        shutil.rmtree(work / "rtl", ignore_errors=True)
        (work / "rtl").mkdir()
        for name in design["files"]:
            shutil.copy(ROOT / name, work / name)
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-i", str(pathlib.Path(args.patch).resolve())],
                                cwd=work, capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"run_bench: the patch does not apply to the RTL:\n{result.stdout}{result.stderr}")
        rtl = [work / name for name in design["files"]]
        print(f"run_bench: RTL copy with {args.patch} in {work / 'rtl'}", flush=True)

    # Copy the kit's SRAM models with their trace of every access turned off
    models = work / "models"
    models.mkdir(exist_ok=True)
    for macro in MACROS:
        text = (KIT_SRAM / f"{macro}.v").read_text()
        text, count = re.subn(r"parameter VERBOSE = 1", "parameter VERBOSE = 0", text)
        if count != 1:
            sys.exit(f"run_bench: no VERBOSE parameter in the kit model of {macro}")
        (models / f"{macro}.v").write_text(text)

    # Build the bench of design.json with the inside checks
    sources = [str(CLOCK_GATE)] + [str(models / f"{macro}.v") for macro in MACROS] + [str(path) for path in rtl]
    bench = design["bench"]["files"]
    sources += [str(ROOT / name) for name in bench[:-1] + INSIDE_CHECKS + bench[-1:]]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-j", "2", "--x-initial", "unique", "--x-assign", "unique", "--top-module", design["bench"]["top"],
               "-Mdir", str(work / "obj"), "-o", "bench"] + sources
    print(f"run_bench: building the bench in {work / 'obj'}", flush=True)
    with open(work / "build.log", "w") as handle:
        if subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"run_bench: build failed, see {work / 'build.log'}")

    # Run each from the project's root, where the bench finds its cases
    period = design["clocks"][0]["period_ns"]
    failures = []
    for plusargs in args.runs or design["bench"]["plusargs"]:
        name = plusargs.lstrip("+").replace(" +", ",")
        command = [str(work / "obj" / "bench"), "+verilator+seed+1", "+verilator+rand+reset+0"]
        command += plusargs.split() + [f"+period_ns={period}"]
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
        output = result.stdout + result.stderr
        (work / f"{name}.log").write_text(output)
        lines = output.strip().splitlines()
        faults = [line for line in lines if "BENCH FAIL" in line or "%Error" in line]
        passed = result.returncode == 0 and "BENCH PASS" in (line.strip() for line in lines) and not faults
        print(f"run_bench: {name} {'PASS' if passed else 'FAIL'}", flush=True)
        for line in faults[:3]:
            print(f"run_bench:   {line}")
        if not passed:
            failures.append((name, faults))

    # Judge the runs
    if args.expect_fail:
        caught = any(args.expect_fail in line for _, faults in failures for line in faults)
        if caught:
            print("run_bench: the runs fail as they must")
        else:
            print(f"run_bench: FAIL, no run failed with {args.expect_fail!r}")
        return 0 if caught else 1
    print(f"run_bench: {len(failures)} run(s) failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
