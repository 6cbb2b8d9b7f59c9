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
BENCH_TOP = "reset_xcheck_tb"
BENCH_DUT = "dut"

# Reset of every unit, as the specification's section on clocks, resets and modes gives it
# Each row names a unit instance (a pattern), a reset input of that unit, the reset pins that assert it
# and when: at once, on clock edges within the minimum reset length, or late, at the tenth core_clk edge
# after the fall. A reset input that two pins assert at different times takes a row for each.
RESETS = [
    (r"u_ref_gate", "rst_in_n", "core", "at once"),
    (r"u_stream_gate", "rst_in_n", "core", "at once"),
    (r"", "canceller_rst_n", "core", "late"),
    (r"u_sequencer", "rst_n", "core", "late"),
    (r"u_fine_delay", "rst_n", "core", "late"),
    (r"g_lane\[\d+\]\.u_lane", "rst_n", "core", "late"),
    (r"u_canceller", "rst_n", "core", "late"),
    (r"g_engine\[\d+\]\.u_engine", "rst_n", "core", "late"),
    (r"u_updater", "rst_n", "core", "late"),
    (r"u_power", "rst_n", "core", "late"),
    (r"u_axil_reset", "rst_in_n", "axil", "at once"),
    (r"u_axil_slave", "axil_rst_n", "axil", "at once"),
    (r"u_axil_slave", "link_rst_n", "axil", "on edges"),
    (r"u_regs", "rst_n", "core", "late"),
    (r"u_regs", "link_rst_n", "core", "late"),
    (r"u_regs", "link_rst_n", "axil", "on edges"),
]
PINS = {"core": "core", "axil": "axil", "either": "(core || axil)"}

# Moments of the bench at which each kind of reset holds its flops at their reset values
# Every flop with a reset must also be known once its reset is released.
MOMENTS = {
    "at once": "moment != LATE",
    "on edges": "(moment == HELD || moment == RELEASED)",
    "late": "(moment == LATE || moment == RELEASED)",
}


def find_flops(check, sources, top, work, timeout, resets):
    """List every flop with an asynchronous reset, with its reset input and value, from the elaborated RTL."""
    netlist = os.path.join(work, "elaborated.json")
    script = f"read_slang --ignore-assertions {' '.join(sources)} --top {top}; proc; write_json {netlist}"
    run_tool(check, ["yosys", "-q", "-p", script], os.path.join(work, "elaborate.log"), timeout)
    with open(need_file(netlist, "elaborated netlist")) as handle:
        module = json.load(handle)["modules"].get(top)
    if module is None:
        raise CheckError(f"the elaborated netlist has no module {top}")

    # Name every bit by its visible nets
    names = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for bit in net["bits"]:
            if isinstance(bit, int):
                names.setdefault(bit, []).append(name)

    # Take each flop with an asynchronous reset
    flops = []
    tied = []
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        connections = cell["connections"]
        parameters = cell["parameters"]

        # Read the reset net, polarity and value of each kind
        if kind in ("$aldff", "$aldffe"):
            reset_bits, polarity = connections["ALOAD"], int(parameters["ALOAD_POLARITY"], 2)
            value_bits = connections["AD"]
            if not all(bit in ("0", "1") for bit in value_bits):
                raise CheckError(f"{cell_name}: reset value is not a constant")
            value = "".join(reversed(value_bits))
        elif kind in ("$adff", "$adffe"):
            reset_bits, polarity = connections["ARST"], int(parameters["ARST_POLARITY"], 2)
            value = parameters["ARST_VALUE"]
        elif kind in ("$dffsr", "$dffsre", "$adlatch"):
            raise CheckError(f"{cell_name}: flop kind {kind} is not handled")
        else:
            continue
        if not cell_name.startswith("$driver$"):
            raise CheckError(f"{cell_name}: flop without the name of the variable it drives")
        path = cell_name[len("$driver$"):]
        if len(value) != len(connections["Q"]) or len(value) > 32:
            raise CheckError(f"{path}: reset value {value} does not fit the comparison")

        # Find the unit and its reset input
        units = []
        for row in resets:
            match = re.match(rf"{row[0]}(?=\.)", path) if row[0] else None
            if match or (not row[0] and "." not in path):
                units.append((match.group(0) if match else "", row))
        if not units:
            raise CheckError(f"{path}: a flop with a reset in a unit that the specification does not name")
        unit = max((name for name, _ in units), key=len)
        units = [(name, row) for name, row in units if name == unit]
        if reset_bits[0] in ("0", "1"):
            tied.append(path)
            matches = [row for _, row in units]
        else:
            aliases = names.get(reset_bits[0], [])
            matches = [row for _, row in units if f"{unit}.{row[1]}".lstrip(".") in aliases]
        if polarity != 0 or not matches:
            raise CheckError(f"{path}: reset {names.get(reset_bits[0], reset_bits)} is not one that the "
                             f"specification names for unit '{unit or 'top'}'")
        reset_input = matches[0][1]
        timings = [(row[2], row[3]) for row in matches if row[1] == reset_input]
        flops.append((unit, reset_input, timings, path, value))
    return flops, tied


def write_flop_checks(path, flops):
    """Write the bench module that compares each reset flop with its reset value."""
    lines = [
        "// Reset flops of the design",
        "// Written by checks/reset_xcheck.py from the elaborated RTL for one run; not kept in the repository",
        "module reset_xcheck_flops;",
        "",
        "  localparam int ASSERTED = 0;",
        "  localparam int HELD = 1;",
        "  localparam int LATE = 2;",
        "  localparam int RELEASED = 3;",
        "",
        "  int compared = 0;",
        "  int faults = 0;",
        "",
        "  // Compare a flop with its reset value, or only ask that it be known after release",
        "  function automatic void compare(string name, logic [31:0] value, logic [31:0] reset, int moment, string phase);",
        "    compared++;",
        "    if (moment == RELEASED ? $isunknown(value) : value !== reset) begin",
        "      faults++;",
        "      $display(\"FLOP %s is %0h, reset value %0h, %s\", name, value, reset, phase);",
        "    end",
        "  endfunction",
        "",
        "  task automatic check(bit core, bit axil, int moment, string phase);",
        "    int previous = compared;",
    ]
    groups = {}
    for unit, reset_input, timings, flop, value in flops:
        groups.setdefault((unit, reset_input, tuple(timings)), []).append((flop, value))
    for (unit, reset_input, timings), members in groups.items():
        condition = " || ".join(f"({PINS[pins]} && {MOMENTS[assertion]})" for pins, assertion in timings)
        kinds = ", ".join(f"{pins} {assertion}" for pins, assertion in timings)
        lines += ["", f"    // {unit or 'top'}, {reset_input}, {kinds}", f"    if ({condition}) begin"]
        for flop, value in members:
            lines.append(f"      compare(\"{flop}\", {BENCH_TOP}.{BENCH_DUT}.{flop}, {len(value)}'b{value}, moment, phase);")
        lines.append("    end")
    lines += ["", "    $display(\"reset xcheck: %0d reset flops compared, %s\", compared - previous, phase);",
              "  endtask", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="No control output is unknown after the resets, and every reset "
                                                 "flop is at its reset value while its reset is held, in a four-state run.")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"), help="design description (default design.json)")
    parser.add_argument("--sources", nargs="*", help="design sources (default: the design description's RTL)")
    parser.add_argument("--unit", action="append", default=[],
                        help="a further unit as PATTERN=INPUT,PINS,ASSERTION, for a configuration that adds one "
                             "(ASSERTION is at once, on edges or late)")
    parser.add_argument("--bench", default=BENCH)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "checks", "reset_xcheck"))
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    check = Check("reset_xcheck")

    def body(check):
        # The simulator's command line lives in a hook, named by SIM
        simulator = shlex.split(os.environ.get("SIM", DEFAULT_SIM))
        need_file(simulator[0], "simulator hook (SIM)")
        with open(need_file(args.design, "design description")) as handle:
            design = json.load(handle)
        resets = list(RESETS)
        for text in args.unit:
            pattern, _, fields = text.partition("=")
            row = tuple(field.strip() for field in fields.split(","))
            if not pattern or len(row) != 3 or row[1] not in PINS or row[2] not in MOMENTS:
                raise CheckError(f"--unit {text!r} is not PATTERN=INPUT,PINS,ASSERTION")
            resets.append((pattern,) + row)
            check.log(f"unit {pattern} added, reset input {row[0]} from {row[1]}, {row[2]}")
        sources = args.sources or [os.path.join(ROOT, path) for path in design["files"]]
        design_files = [os.path.abspath(need_file(path, "source")) for path in sources + MODELS]
        os.makedirs(args.work, exist_ok=True)

        # List the reset flops and write their comparisons
        flops, tied = find_flops(check, design_files, design["top"], args.work, args.timeout, resets)
        units = {}
        for unit, reset_input, _, _, _ in flops:
            units.setdefault(unit or "top", set()).add(reset_input)
        check.log(f"{len(flops)} flops with a reset in {len(units)} units")
        missing = [row[0] or "top" for row in resets
                   if not any(re.fullmatch(row[0], unit) and reset_input == row[1] and tuple(row[2:]) in timings
                              for unit, reset_input, timings, _, _ in flops)]
        if missing:
            raise CheckError(f"no flop with the reset that the specification gives in: {', '.join(missing)}")
        flop_checks = os.path.join(args.work, "reset_xcheck_flops.sv")
        write_flop_checks(flop_checks, flops)

        # Run the bench
        files = design_files + [flop_checks, os.path.abspath(need_file(args.bench, "bench"))]
        file_list = os.path.join(args.work, "files.f")
        with open(file_list, "w") as handle:
            handle.write("\n".join(files) + "\n")
        check.log(f"{len(files)} files in {file_list}")
        log = os.path.join(args.work, "run.log")
        try:
            output = run_tool(check, simulator + [file_list, BENCH_TOP, args.work], log, args.timeout, cwd=ROOT)
            error = None
        except CheckError as raised:
            with open(log) as handle:
                output = handle.read()
            error = raised

        # Read the verdict
        for line in output.splitlines():
            if line.startswith(("reset xcheck", "XCHECK")):
                check.log(line)
        faults = []
        unknown = sorted(set(re.findall(r"^XCHECK (\S+)", output, re.M)))
        if unknown:
            faults.append(f"unknown control outputs: {', '.join(unknown)}")
        by_unit = {}
        for flop, phase in re.findall(r"^FLOP (\S+) is \S+, reset value \S+, (.*)$", output, re.M):
            unit = next((unit for unit, _, _, path, _ in flops if path == flop), "")
            by_unit.setdefault(unit or "top", []).append((flop, phase))
        for unit, found in by_unit.items():
            first_flop, first_phase = found[0]
            count = len({flop for flop, _ in found})
            total = sum(1 for flop in flops if (flop[0] or "top") == unit)
            fault = f"{unit}: {count} of {total} reset flops wrong, first {first_flop} ({first_phase})"
            check.log(fault)
            faults.append(fault)
        if tied:
            faults.append(f"reset input tied off at {len(tied)} flops, first {tied[0]}")
        if faults:
            return "; ".join(faults)
        if error:
            raise error
        compared = re.search(r"^reset xcheck: (\d+) comparisons of reset flops, 0 faults$", output, re.M)
        if not compared or int(compared.group(1)) == 0:
            return f"the run compared no reset flops, see {log}"
        if not re.search(r"^RESET XCHECK PASS$", output, re.M):
            return f"the run gave no verdict, see {log}"
        return ""

    check.run(body)


if __name__ == "__main__":
    main()
