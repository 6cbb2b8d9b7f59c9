#!/usr/bin/env python3
"""Block power runs of the release 1.1 testbench, and the bad inputs that they must fail on."""

import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
CLOCK_GATE = ROOT / "tests" / "unit" / "models" / "sky130_fd_sc_hd__sdlclkp_2.sv"
KIT_SRAM = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A" / "libs.ref" / "sky130_sram_macros" / "verilog"
MACROS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]
RUN_SECONDS = 300

# Runs that must pass
PASSING = ["power", "depth"]

# Runs that must fail, with the bad input that they load and a part of the failure line
FAILING = [
    ("depth_mu0", None, "BENCH FAIL cancellation depth"),
    ("depth", "depth_echo", "BENCH FAIL power ratio of the registers"),
    ("workload", "workload_comp", "BENCH FAIL COMP_POWER after block 7"),
    ("workload", "workload_clean", "BENCH FAIL CLEAN_POWER after block 9"),
    ("power", "power_zero_start", "(zero before the first block)"),
    ("power", "power_clean_alone", "(CLEAN_POWER before any COMP_POWER read)"),
    ("power", "power_core_between", "(zero after a core reset)"),
    ("power", "power_zero_reset", "(zero after a core reset)"),
    ("power", "power_first_block", "(first block after a core reset)"),
    ("power", "power_straddle", "(pair across a block end)"),
    ("power", "power_land", "(read against the block end)"),
    ("power", "power_land_end", "(read against the block end)"),
    ("power", "power_land_after", "(read against the block end)"),
    ("power", "power_repeat", "(pair read twice)"),
    ("power", "power_axil_reset", "(held across an AXI reset)"),
    ("power", "power_adapt_off", "(adaptation off)"),
]

# Faults of the new RTL, each a patch on the patched RTL, with the run that must catch it and its failure line
FAULTS = [
    ("late_landing", "power", "(read against the block end)"),
    ("no_hold", "power", "(CLEAN_POWER before any COMP_POWER read)"),
    ("held_not_reset", "power", "(zero after a core reset)"),
    ("held_axil_reset", "power", "(held across an AXI reset)"),
    ("block_carried", "workload", "BENCH FAIL COMP_POWER after block 1 "),
]
FAULT_PATCHES = ROOT / "tests" / "cases" / "power_faults"


def build(design, build_dir, jobs):
    # Copy the kit's SRAM models with their trace of every access turned off
    models = build_dir / "models"
    models.mkdir(parents=True, exist_ok=True)
    for macro in MACROS:
        text, count = re.subn(r"parameter VERBOSE = 1", "parameter VERBOSE = 0", (KIT_SRAM / f"{macro}.v").read_text())
        if count != 1:
            print(f"run_power: no VERBOSE parameter in the kit model of {macro}")
            return None
        (models / f"{macro}.v").write_text(text)

    # Build the bench of the design description
    sources = [str(CLOCK_GATE)] + [str(models / f"{macro}.v") for macro in MACROS]
    sources += [str(ROOT / name) for name in design["files"] + design["bench"]["files"]]
    missing = [name for name in sources if not pathlib.Path(name).exists()]
    if missing:
        print(f"run_power: {missing[0]} is missing")
        return None
    command = [
        "verilator", "--binary", "--timing", "--assert", "-j", str(jobs), "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
        "--top-module", design["bench"]["top"], "-Mdir", str(build_dir / "obj"), "-o", "bench",
        "-MAKEFLAGS", f"-j {jobs} OPT_FAST=-O1 OPT_GLOBAL=-O1",
    ] + sources
    print(f"run_power: building the testbench in {build_dir}", flush=True)
    started = time.monotonic()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    except FileNotFoundError:
        print("run_power: verilator is not on PATH")
        return None
    (build_dir / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(f"run_power: build failed, see {build_dir / 'build.log'}")
        return None
    print(f"run_power: built in {time.monotonic() - started:.0f} s", flush=True)
    return build_dir / "obj" / "bench"


def build_fault(design, build_dir, name, jobs):
    # Copy the patched RTL and apply the fault to the copy
    folder = build_dir / name
    (folder / "rtl").mkdir(parents=True, exist_ok=True)
    files = []
    for path in design["files"]:
        copy = folder / "rtl" / pathlib.Path(path).name
        copy.write_text((ROOT / path).read_text())
        files.append(str(copy))
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-i", str(FAULT_PATCHES / f"{name}.patch")],
                            cwd=folder, capture_output=True, text=True)
    if result.returncode != 0:
        print(f"run_power: the fault {name} does not apply:\n{result.stdout}{result.stderr}")
        return None
    return build(dict(design, files=files), folder, jobs)


def run(binary, build_dir, period, test, bad):
    # Start from zeros, as the sign-off bench runs on the RTL do
    name = test if bad is None else f"{test}.{bad}"
    command = [str(binary), "+verilator+seed+1", "+verilator+rand+reset+0", f"+test={test}"]
    if bad is not None:
        command.append(f"+bad={bad}")
    command.append(f"+period_ns={period}")
    started = time.monotonic()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_SECONDS)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        output = f"run_power: {name} ran past {RUN_SECONDS} s\n"
    (build_dir / f"{name}.log").write_text(output)
    lines = output.strip().splitlines()
    passed = "BENCH PASS" in (line.strip() for line in lines) and "BENCH FAIL" not in output
    failure = next((line for line in lines if "BENCH FAIL" in line), "")
    return name, passed, failure, time.monotonic() - started, output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json", help="design description of the RTL and bench")
    parser.add_argument("--build", default=str(ROOT / "build" / "power_runs"))
    parser.add_argument("--jobs", type=int, default=4, help="threads of the build and runs side by side")
    parser.add_argument("--reuse", action="store_true", help="run the bench already built in the build folder")
    parser.add_argument("--faults", action="store_true",
                        help="also build the bench on each fault of the new RTL, which its run must catch (slow)")
    arguments = parser.parse_args()
    build_dir = pathlib.Path(arguments.build).resolve()
    build_dir.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / arguments.design).read_text())
    period = design["clocks"][0]["period_ns"]

    binary = build_dir / "obj" / "bench"
    if not (arguments.reuse and binary.exists()):
        binary = build(design, build_dir, arguments.jobs)
    if binary is None:
        print("run_power: FAIL (build)")
        return 1

    # Run the passing and the failing runs side by side
    jobs = [(test, None, None) for test in PASSING] + FAILING
    failures = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = [(pool.submit(run, binary, build_dir, period, test, bad), message) for test, bad, message in jobs]
        for future, message in futures:
            name, passed, failure, seconds, output = future.result()
            if message is None:
                for line in output.splitlines():
                    if "power ratio" in line or "residual echo" in line or "power script reads" in line:
                        print(f"run_power:   {line}")
                if passed:
                    print(f"run_power: {name} PASS ({seconds:.0f} s)")
                else:
                    print(f"run_power: {name} FAIL: {failure or 'no BENCH PASS'}")
                    failures += 1
            elif not passed and message in failure:
                print(f"run_power: {name} fails as it must ({seconds:.0f} s): {failure}")
            else:
                print(f"run_power: {name} FAIL, expected a failure with {message!r}, got {failure or 'a pass'}")
                failures += 1

    # Build and run each fault of the new RTL
    if arguments.faults:
        for name, test, message in FAULTS:
            binary = build_fault(design, build_dir, name, arguments.jobs)
            if binary is None:
                print(f"run_power: fault {name} FAIL (build)")
                failures += 1
                continue
            _, passed, failure, seconds, _ = run(binary, build_dir / name, period, test, None)
            if not passed and message in failure:
                print(f"run_power: fault {name} is caught by {test} ({seconds:.0f} s): {failure}")
            else:
                print(f"run_power: fault {name} FAIL, expected {test} to fail with {message!r}, got {failure or 'a pass'}")
                failures += 1

    print(f"run_power: {failures} failure(s), logs in {build_dir}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
