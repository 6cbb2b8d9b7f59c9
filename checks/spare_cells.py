# Spare cells

import argparse
import collections
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import ROOT, Check, CheckError, load_database, need_file

SETTINGS_SCRIPT = """source {settings}
puts "prefix $spare_prefix"
puts "groups $spare_group_count"
puts "tie $spare_tie"
foreach {{kind master}} $spare_cells {{ puts "cell $kind $master" }}
"""


def read_settings(path):
    """Return the prefix, group count, tie master and (kind, master) pairs that the flow's settings ask for."""
    need_file(path, "flow settings")
    try:
        result = subprocess.run(["tclsh"], input=SETTINGS_SCRIPT.format(settings=path), text=True,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=60)
    except FileNotFoundError:
        raise CheckError("tclsh is not installed")
    if result.returncode != 0:
        raise CheckError(f"{path} could not be read: {result.stdout.strip()[:300]}")
    prefix, groups, tie, cells = None, None, None, []
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["prefix"] and len(fields) == 2:
            prefix = fields[1]
        elif fields[:1] == ["groups"] and len(fields) == 2 and fields[1].isdigit():
            groups = int(fields[1])
        elif fields[:1] == ["tie"] and len(fields) == 2:
            tie = fields[1]
        elif fields[:1] == ["cell"] and len(fields) == 3:
            cells.append((fields[1], fields[2]))
        else:
            raise CheckError(f"unparsed line from the settings: '{line}'")
    if not prefix or not groups or not tie or not cells:
        raise CheckError(f"{path} gives no complete set of spare settings")
    return prefix, groups, tie, cells


def short(master):
    return master.replace("sky130_fd_sc_hd__", "")


def main():
    parser = argparse.ArgumentParser(description="Spare cells of the layout against the flow's settings: present, tied "
                                     "and unloaded.",
                                     epilog="Run it in OpenROAD: openroad -python -exit checks/spare_cells.py DEF")
    parser.add_argument("database", help="placed or routed DEF")
    parser.add_argument("--platform", default=os.path.join(ROOT, "build", "flow", "platform"))
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow", "settings.tcl"))
    parser.add_argument("--list", default=os.path.join(ROOT, "build", "checks", "spare_cells.txt"),
                        help="list of the spares to write")
    args = parser.parse_args()
    check = Check("spare_cells")

    def body(check):
        prefix, groups, tie_master, cells = read_settings(args.settings)
        check.log(f"settings {args.settings}: {groups} groups of {len(cells)} cells and a {short(tie_master)}, "
                  f"named {prefix}GROUP_KIND")
        _, block = load_database(args.platform, args.database)
        dbu = block.getDbUnitsPerMicron()
        check.log(f"read {args.database}: {len(block.getInsts())} instances")
        spares = {inst.getName(): inst for inst in block.getInsts() if inst.getName().startswith(prefix)}
        expected = {}
        for group in range(groups):
            for kind, master in cells + [("tie", tie_master)]:
                expected[f"{prefix}{group}_{kind}"] = master
        faults = collections.defaultdict(list)

        # Compare names and kinds with the settings
        for name, master in expected.items():
            if name not in spares:
                faults["spares missing"].append(name)
            elif spares[name].getMaster().getName() != master:
                faults["spares of the wrong kind"].append(f"{name} is {short(spares[name].getMaster().getName())}")
            elif spares[name].getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "FIXED"):
                faults["spares unplaced"].append(name)
        for name in spares:
            if name not in expected:
                faults["spares not asked for by the settings"].append(name)

        # Check the ties and outputs of each group
        for group in range(groups):
            head = f"{prefix}{group}_"
            tie = spares.get(f"{head}tie")
            tie_output = tie.findITerm("LO") if tie is not None and tie.getMaster().getName() == tie_master else None
            low = tie_output.getNet() if tie_output is not None else None
            if tie_output is not None:
                high = tie.findITerm("HI")
                if high is not None and high.getNet() is not None and \
                        (len(high.getNet().getITerms()) > 1 or high.getNet().getBTerms()):
                    faults["output pins loaded"].append(f"{head}tie/HI")
            if low is not None:
                for iterm in low.getITerms():
                    if not iterm.getInst().getName().startswith(head):
                        faults["tie net pins outside their group"].append(
                            f"{low.getName()} reaches {iterm.getInst().getName()}/{iterm.getMTerm().getName()}")
            for kind, _ in cells:
                inst = spares.get(f"{head}{kind}")
                if inst is None:
                    continue
                for iterm in inst.getITerms():
                    pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
                    net = iterm.getNet()
                    if iterm.isInputSignal():
                        drivers = [] if net is None else [it for it in net.getITerms() if it.isOutputSignal()]
                        if net is None or low is None or net.getName() != low.getName() or net.getBTerms() or \
                                len(drivers) != 1 or drivers[0].getInst().getName() != f"{head}tie":
                            faults["input pins not tied to their group's tie cell"].append(pin)
                    elif iterm.isOutputSignal() and net is not None:
                        if len(net.getITerms()) > 1 or net.getBTerms():
                            faults["output pins loaded"].append(pin)

        # Count and list the spares
        counts = collections.Counter(short(inst.getMaster().getName()) for inst in spares.values())
        for kind, count in sorted(counts.items()):
            check.log(f"{kind:12s} {count:5d}")
        check.log(f"{len(spares)} spare cells in all, {len(expected)} asked for")
        os.makedirs(os.path.dirname(os.path.abspath(args.list)), exist_ok=True)
        with open(args.list, "w") as handle:
            handle.write(f"# Generated by checks/spare_cells.py from {args.database}\n")
            handle.write("name kind x_um y_um\n")
            for name in sorted(spares):
                x, y = spares[name].getLocation()
                handle.write(f"{name} {short(spares[name].getMaster().getName())} {x / dbu:.3f} {y / dbu:.3f}\n")
        check.log(f"list {args.list}")

        # Judge
        reasons = []
        for what, items in faults.items():
            for item in items[:10]:
                check.log(f"FAULT {what}: {item}")
            reasons.append(f"{len(items)} {what}, such as {items[0]}")
        return "; ".join(reasons)

    check.run(body)


if __name__ == "__main__":
    main()
