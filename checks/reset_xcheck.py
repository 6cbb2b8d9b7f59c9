#!/usr/bin/env python3
# Four-state reset check

import argparse
import json
import os
import re
import shlex
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import ROOT, Check, CheckError, need_file, run_tool

HERE = os.path.join(ROOT, "checks", "reset_xcheck")
DEFAULT_SIM = os.path.join(ROOT, "tools", "hooks", "reset_xcheck.sh")
MODELS = [
    os.path.join(HERE, "sky130_sram_1kbyte_1rw1r_32x256_8.sv"),
    os.path.join(HERE, "sky130_sram_2kbyte_1rw1r_32x512_8.sv"),
    os.path.join(ROOT, "tests", "unit", "models", "sky130_fd_sc_hd__sdlclkp_2.sv"),
]
BENCH = os.path.join(HERE, "reset_xcheck_tb.sv")


def main():
    parser = argparse.ArgumentParser(description="No control output is unknown after the resets, in a four-state run.")
    parser.add_argument("--sources", nargs="*", help="design sources (default: design.json's RTL)")
    parser.add_argument("--bench", default=BENCH)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "reset_xcheck"))
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    check = Check("reset_xcheck")

    def body(check):
        # The simulator's command line lives in a hook, named by SIM
        simulator = shlex.split(os.environ.get("SIM", DEFAULT_SIM))
        need_file(simulator[0], "simulator hook (SIM)")
        sources = args.sources
        if not sources:
            with open(need_file(os.path.join(ROOT, "design.json"), "design.json")) as handle:
                sources = [os.path.join(ROOT, path) for path in json.load(handle)["files"]]
        files = [need_file(path, "source") for path in sources + MODELS + [args.bench]]
        os.makedirs(args.work, exist_ok=True)
        file_list = os.path.join(args.work, "files.f")
        with open(file_list, "w") as handle:
            handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
        check.log(f"{len(files)} files in {file_list}")

        # Run and read the verdict
        log = os.path.join(args.work, "run.log")
        try:
            output = run_tool(check, simulator + [file_list, "reset_xcheck_tb", args.work], log, args.timeout, cwd=ROOT)
        except CheckError as error:
            with open(log) as handle:
                output = handle.read()
            for line in output.splitlines():
                if line.startswith(("reset xcheck", "XCHECK")):
                    check.log(line)
            unknown = sorted(set(re.findall(r"^XCHECK (\S+)", output, re.M)))
            if unknown:
                raise CheckError(f"unknown control outputs: {', '.join(unknown)}")
            raise error
        for line in output.splitlines():
            if line.startswith(("reset xcheck", "XCHECK")):
                check.log(line)
        unknown = re.findall(r"^XCHECK (\S+)", output, re.M)
        if unknown:
            return f"unknown control outputs: {', '.join(sorted(set(unknown)))}"
        if not re.search(r"^RESET XCHECK PASS$", output, re.M):
            return f"the run gave no verdict, see {log}"
        return ""

    check.run(body)


if __name__ == "__main__":
    main()
