#!/usr/bin/env python3
"""Cancellation depth run of the top-level testbench."""

import argparse
import json
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
MODELS = sorted(str(path) for path in (ROOT / "tests" / "unit" / "models").glob("*.sv"))
RUN_SECONDS = 300

# Runs that must pass, and runs that must fail with this message
PASSING = ["depth"]
FAILING = {"depth_mu0": "BENCH FAIL cancellation depth"}


def build(build_dir):
    design = json.loads((ROOT / "design.json").read_text())
    sources = [str(ROOT / name) for name in design["files"] + design["bench"]["files"]]
    command = [
        "verilator", "--binary", "--timing", "--assert", "-j", "2", "--timescale", "1ns/1ps",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
        "--x-initial", "unique", "--x-assign", "unique",
        "--top-module", design["bench"]["top"], "-Mdir", str(build_dir / "obj"), "-o", "bench",
        "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
    ] + MODELS + sources
    print(f"run_depth: building the testbench in {build_dir}", flush=True)
    started = time.monotonic()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    except FileNotFoundError:
        print("run_depth: verilator is not on PATH")
        return None
    (build_dir / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout[-3000:] + result.stderr[-3000:])
        return None
    print(f"run_depth: built in {time.monotonic() - started:.0f} s", flush=True)
    return build_dir / "obj" / "bench"


def run(binary, build_dir, test):
    # Start from zeros, as the sign-off bench runs on the RTL do. With random flop values the power-up
    # reset, low from time 0, has no falling edge, so asynchronous clears on gated clocks never act.
    command = [str(binary), "+verilator+seed+1", f"+test={test}"]
    print(f"run_depth: running +test={test}", flush=True)
    started = time.monotonic()
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_SECONDS)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        output = f"run_depth: +test={test} ran past {RUN_SECONDS} s\n"
    (build_dir / f"{test}.log").write_text(output)
    print(f"run_depth: +test={test} took {time.monotonic() - started:.0f} s", flush=True)
    return output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=str(ROOT / "build" / "depth"))
    arguments = parser.parse_args()
    build_dir = pathlib.Path(arguments.build).resolve()
    build_dir.mkdir(parents=True, exist_ok=True)

    binary = build(build_dir)
    if binary is None:
        print("run_depth: FAIL (build)")
        return 1

    failures = 0
    for test in PASSING:
        output = run(binary, build_dir, test)
        for line in output.splitlines():
            if "residual echo" in line or "BENCH" in line:
                print(line)
        if "BENCH PASS" in output and "BENCH FAIL" not in output:
            print(f"run_depth: {test} PASS")
        else:
            print(f"run_depth: {test} FAIL, see {build_dir / (test + '.log')}")
            failures += 1

    # Show that the depth check catches a canceller that does not adapt
    for test, message in FAILING.items():
        output = run(binary, build_dir, test)
        if message in output and "BENCH PASS" not in output:
            print(f"run_depth: {test} fails as it must")
        else:
            print(f"run_depth: {test} FAIL (the short depth went unseen), see {build_dir / (test + '.log')}")
            failures += 1

    print(f"run_depth: {failures} failure(s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
