#!/usr/bin/env python3
"""Power breakdown by kind and unit."""

import argparse
import collections
import csv
import json
import pathlib
import re
import sys

# Kinds, by master and instance name
# The clock tree is told apart from repair buffers by the names that the flow's tree, trunk and pad steps
# give their cells; repair names its buffers rebuffer, hold, load_slew, max_cap, split and wire.
REPAIR = re.compile(r"^(rebuffer|hold|load_slew|max_cap|split|wire|input|output|scan_out_buffer|eco\d*_)")
CLOCK = re.compile(r"^(clkbuf_|clock_trunk_|clock_pad_|axil_clk_delay)")
PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd|diode)_")
REGISTER = re.compile(r"__(s?e?df|dlx|dlr)")
GATE = re.compile(r"__s?dlclkp_")
SPARE = re.compile(r"^spare_")

KINDS = ["SRAM", "clock tree", "clock gates", "registers", "datapath", "repair buffers", "spare cells", "physical"]

# Units, by the first level of the instance name
UNITS = [
    (re.compile(r"^g_lane\["), "FIR lanes"),
    (re.compile(r"^g_engine\["), "gradient engines"),
    (re.compile(r"^u_fine_delay"), "fine delay"),
    (re.compile(r"^u_canceller"), "canceller"),
    (re.compile(r"^u_power"), "power monitor"),
    (re.compile(r"^u_updater"), "updater"),
    (re.compile(r"^(u_regs|u_axil_slave)"), "register file"),
    (re.compile(r"^u_sequencer"), "sequencer"),
]


def kind_of(instance, cell):
    leaf = instance.split(".")[-1]
    if cell.startswith("sky130_sram"):
        return "SRAM"
    if PHYSICAL.search(cell):
        return "physical"
    if SPARE.match(leaf):
        return "spare cells"
    if GATE.search(cell):
        return "clock gates"
    if REGISTER.search(cell):
        return "registers"
    if CLOCK.match(leaf):
        return "clock tree"
    if REPAIR.match(leaf):
        return "repair buffers"
    return "datapath"


def unit_of(instance):
    for pattern, name in UNITS:
        if pattern.match(instance):
            return name
    return "top level"


def main():
    parser = argparse.ArgumentParser(description="Break a sign-off power run down by kind and by unit.")
    parser.add_argument("signoff", help="sign-off output folder (report.json and power/instances.tsv)")
    parser.add_argument("--label", default="", help="name of the run in the tables")
    parser.add_argument("--json", help="write the tables to this file too")
    args = parser.parse_args()
    folder = pathlib.Path(args.signoff)
    report = folder / "report.json"
    table = folder / "power" / "instances.tsv"
    for path in (report, table):
        if not path.is_file():
            print(f"FAIL power_breakdown: no {path}")
            return 1
    figures = json.loads(report.read_text()).get("figures", {})
    names = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
             "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw"]
    missing = [name for name in names if name not in figures]
    if missing:
        print(f"FAIL power_breakdown: {report} has no {', '.join(missing)}")
        return 1

    # Sum the instance table
    by_kind = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    total = 0.0
    with open(table) as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        expected = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if not expected <= set(rows.fieldnames or []):
            print(f"FAIL power_breakdown: {table} lacks the columns {sorted(expected)}")
            return 1
        for row in rows:
            try:
                parts = [float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w")]
            except ValueError:
                print(f"FAIL power_breakdown: unreadable row {row}")
                return 1
            kind = kind_of(row["instance"], row["cell"])
            entry = by_kind[kind]
            entry[0] += 1
            for index, value in enumerate(parts):
                entry[index + 1] += value
            by_unit[unit_of(row["instance"])][kind] += sum(parts)
            total += sum(parts)

    # The sign-off figure adds each macro's fixed allowance to the table's SRAM power
    allowance = figures["power_mw"] - total
    label = args.label or folder.name
    print(f"power_breakdown: {label}")
    print(f"  sign-off power_mw {figures['power_mw']:.2f}: clock {figures['clock_power_mw']:.2f}, sequential "
          f"{figures['sequential_power_mw']:.2f}, combinational {figures['combinational_power_mw']:.2f}, macro "
          f"{figures['macro_power_mw']:.2f}, pad {figures['pad_power_mw']:.2f}")
    print(f"  internal {figures['internal_power_mw']:.2f}, switching {figures['switching_power_mw']:.2f}, leakage "
          f"{figures['leakage_power_mw']:.2f}")
    print(f"  instance table {total:.2f} mW; fixed macro allowance {allowance:.2f} mW")
    print(f"  {'kind':<16}{'cells':>8}{'internal':>10}{'switching':>11}{'leakage':>9}{'total':>9}")
    for kind in KINDS:
        cells, internal, switching, leakage = by_kind.get(kind, [0, 0.0, 0.0, 0.0])
        print(f"  {kind:<16}{cells:>8}{internal:>10.2f}{switching:>11.2f}{leakage:>9.3f}"
              f"{internal + switching + leakage:>9.2f}")
    print(f"  {'unit':<18}" + "".join(f"{kind[:10]:>11}" for kind in KINDS[:-1]) + f"{'total':>9}")
    for unit in sorted(by_unit, key=lambda name: -sum(by_unit[name].values())):
        values = by_unit[unit]
        print(f"  {unit:<18}" + "".join(f"{values.get(kind, 0.0):>11.2f}" for kind in KINDS[:-1])
              + f"{sum(values.values()):>9.2f}")
    if args.json:
        pathlib.Path(args.json).write_text(json.dumps({
            "label": label, "figures": {name: figures[name] for name in names}, "table_mw": total,
            "allowance_mw": allowance,
            "kinds": {kind: dict(zip(["cells", "internal", "switching", "leakage"], values))
                      for kind, values in by_kind.items()},
            "units": {unit: dict(values) for unit, values in by_unit.items()},
        }, indent=1))
    return 0


if __name__ == "__main__":
    sys.exit(main())
