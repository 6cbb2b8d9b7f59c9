#!/usr/bin/env python3
"""Plan of one clock balance round on the routed extraction.

Reads the tree that flow/clock_balance.tcl writes, with every sink's latest arrival at the slow corner,
and writes the changes that bring each clock's sinks into a window: no sink later than the upper bound,
and no sink earlier than the latest one less the span.

Late sinks lose a pad above them: the nearest pad whose branch, less the pad's own delay, stays inside
the window. Early sinks then get one pad each net, in front of the early loads only. Both use the
arrivals less the delays of the pads taken out above, so a round's changes are planned together; the
next round extracts the routed changes and corrects what the estimate missed.
"""

import argparse
import sys
from collections import defaultdict

PAD_PREFIX = "clock_pad"


class Tree:
    """One clock's tree: cells that pass the clock, nets and sinks."""

    def __init__(self, port, net):
        self.port = port
        self.root = net
        self.nodes = {}
        self.children = defaultdict(list)
        self.sinks = []

    def add_node(self, fields):
        name, master, in_net, out_net, a_in, a_out, x, y = fields
        self.nodes[name] = dict(master=master, in_net=in_net, out_net=out_net, a_in=number(a_in),
                                a_out=number(a_out), driver_net=in_net)
        self.children[in_net].append(name)

    def link(self):
        """Give every sink the pads above it, nearest first."""
        driver_of = {node["out_net"]: name for name, node in self.nodes.items()}
        self.above = {}
        for sink in self.sinks:
            pads = []
            net = sink["net"]
            while net in driver_of:
                name = driver_of[net]
                if name.startswith(PAD_PREFIX):
                    pads.append(name)
                net = self.nodes[name]["in_net"]
            sink["pads"] = pads
        self.below = defaultdict(list)
        for index, sink in enumerate(self.sinks):
            for pad in sink["pads"]:
                self.below[pad].append(index)


def number(text):
    return None if text in ("NA", "") else float(text)


def read_trees(path):
    trees = []
    by_net = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "ROOT":
                if len(fields) != 3:
                    sys.exit(f"clock balance: unparsed line: {line.strip()}")
                trees.append(Tree(fields[1], fields[2]))
                by_net[fields[2]] = trees[-1]
            elif kind == "NODE":
                if len(fields) != 9:
                    sys.exit(f"clock balance: unparsed line: {line.strip()}")
                tree = trees[-1]
                tree.add_node(fields[1:])
            elif kind == "SINK":
                if len(fields) != 4:
                    sys.exit(f"clock balance: unparsed line: {line.strip()}")
                arrival = number(fields[2])
                if arrival is not None:
                    trees[-1].sinks.append(dict(net=fields[1], arrival=arrival, pin=fields[3]))
            else:
                sys.exit(f"clock balance: unparsed line: {line.strip()}")
    if not trees:
        sys.exit("clock balance: no clock tree in the file")
    for tree in trees:
        if not tree.sinks:
            sys.exit(f"clock balance: {tree.port} has no timed sink")
        tree.link()
    return trees


def pad_cell_for(tree, name):
    """Pad cell in front of a clock cell: a larger one before the largest cells."""
    return "sky130_fd_sc_hd__clkbuf_8" if tree.nodes[name]["master"].endswith("_16") else "sky130_fd_sc_hd__clkbuf_4"


def plan_tree(tree, upper, span, pad_delay, share, out):
    """Plan one tree; return lines of the report."""
    shift = [0.0] * len(tree.sinks)
    arrival = lambda index: tree.sinks[index]["arrival"] + shift[index]
    indices = range(len(tree.sinks))
    latest = max(arrival(i) for i in indices)
    earliest = min(arrival(i) for i in indices)
    report = [f"clock balance: {tree.port} {len(tree.sinks)} sinks, {earliest:.3f} to {latest:.3f} ns, "
              f"span {latest - earliest:.3f} ns"]
    top = min(latest, upper)
    floor = top - span
    removed = []
    late = {i for i in indices if arrival(i) > top + 1e-6}

    def pad_delay_of(pad):
        """What taking out a pad is counted to gain: a share of its own delay, since its load then sees
        the slower edge of the net before it."""
        node = tree.nodes[pad]
        if node["a_in"] is None or node["a_out"] is None:
            return None
        return share * (node["a_out"] - node["a_in"])

    def take_out(pad, delay, why):
        removed.append(pad)
        for i in tree.below[pad]:
            shift[i] -= delay
        out.append(f"REMOVE {pad}")
        report.append(f"clock balance: {tree.port} take out {pad} ({delay:.3f} ns, {len(tree.below[pad])} sinks{why})")

    def fitting_pad(index):
        """Nearest pad above a sink whose branch stays above the floor without it."""
        for pad in tree.sinks[index]["pads"]:
            delay = pad_delay_of(pad)
            if pad in removed or delay is None:
                continue
            if min(arrival(i) for i in tree.below[pad]) - delay >= floor:
                return pad, delay
        return None

    # Late sinks with no pad that fits: the nearest pad above them goes, and the early pass below pads
    # the rest of its branch again. These go first, so that the pads that fit are chosen on what is left.
    for index in sorted(indices, key=arrival, reverse=True):
        if arrival(index) <= top + 1e-6:
            break
        if fitting_pad(index) is not None:
            continue
        pads = [pad for pad in tree.sinks[index]["pads"] if pad not in removed and pad_delay_of(pad) is not None]
        if pads:
            take_out(pads[0], pad_delay_of(pads[0]), ", its branch padded again below")

    # Late sinks: take out the nearest pad that fits
    while True:
        index = max(indices, key=arrival)
        if arrival(index) <= top + 1e-6:
            break
        chosen = fitting_pad(index)
        if chosen is None:
            report.append(f"clock balance: {tree.port} no pad to take out above {tree.sinks[index]['pin']} "
                          f"at {arrival(index):.3f} ns")
            break
        take_out(*chosen, "")

    # Early branches: pads in front of the highest cell whose whole branch is early, or in front of the
    # early sinks of a net, chained where one pad is not enough
    latest = max(arrival(i) for i in indices)
    floor = latest - span
    sinks_on = defaultdict(list)
    for i in indices:
        sinks_on[tree.sinks[i]["net"]].append(i)
    below_node = {}

    def branch(name):
        if name not in below_node:
            members = list(sinks_on[tree.nodes[name]["out_net"]])
            for child in tree.children[tree.nodes[name]["out_net"]]:
                members += branch(child)
            below_node[name] = members
        return below_node[name]

    def pads_for(members):
        low = min(arrival(i) for i in members)
        high = max(arrival(i) for i in members)
        count = int((floor - low) / pad_delay) + (0 if (floor - low) % pad_delay == 0 else 1)
        while count > 0 and high + count * pad_delay > latest + 1e-6:
            count -= 1
        return count

    def lift(members, count):
        for i in members:
            shift[i] += count * pad_delay

    def visit(net):
        for child in tree.children[net]:
            members = branch(child)
            if not members or min(arrival(i) for i in members) >= floor - 1e-6:
                continue
            # A pad taken out in this round is not put back: its branch is padded further down, and so
            # is every branch that holds a sink that was late, since the estimate of what a removal
            # gains may be high.
            if child in removed or late.intersection(members):
                visit(tree.nodes[child]["out_net"])
                continue
            count = pads_for(members)
            low = min(arrival(i) for i in members)
            if count > 0 and low + count * pad_delay >= floor - 1e-6:
                pin = "A" if tree.nodes[child]["master"].find("dlclkp") < 0 else "CLK"
                for _ in range(count):
                    out.append(f"PAD {pad_cell_for(tree, child)} {child}/{pin}")
                lift(members, count)
                report.append(f"clock balance: {tree.port} {count} pads before {child} ({len(members)} sinks)")
            else:
                visit(tree.nodes[child]["out_net"])
        early = [i for i in sinks_on[net] if arrival(i) < floor - 1e-6]
        if early:
            count = pads_for(early)
            if count <= 0:
                report.append(f"clock balance: {tree.port} {len(early)} early sinks on {net} left, a pad would "
                              f"make the latest of them late")
                return
            cell = "sky130_fd_sc_hd__clkbuf_8" if len(early) > 16 else "sky130_fd_sc_hd__clkbuf_4"
            pins = " ".join(tree.sinks[i]["pin"] for i in early)
            for _ in range(count):
                out.append(f"PAD {cell} {pins}")
            lift(early, count)
            report.append(f"clock balance: {tree.port} {count} pads before {len(early)} early sinks on {net}")

    visit(tree.root)
    latest = max(arrival(i) for i in indices)
    earliest = min(arrival(i) for i in indices)
    report.append(f"clock balance: {tree.port} planned {earliest:.3f} to {latest:.3f} ns, "
                  f"span {latest - earliest:.3f} ns")
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("tree", help="tree file from flow/clock_balance.tcl")
    parser.add_argument("--upper", type=float, required=True, help="latest arrival allowed, ns")
    parser.add_argument("--span", type=float, required=True, help="spread of arrivals allowed, ns")
    parser.add_argument("--pad-delay", type=float, default=0.2, help="delay that a new pad is counted at, ns")
    parser.add_argument("--removal-share", type=float, default=0.7,
                        help="share of a pad's own delay that taking it out is counted to gain")
    parser.add_argument("--out", required=True, help="plan file to write")
    parser.add_argument("--report-only", action="store_true", help="write an empty plan, report only")
    args = parser.parse_args()
    lines = []
    out = []
    for tree in read_trees(args.tree):
        lines += plan_tree(tree, args.upper, args.span, args.pad_delay, args.removal_share, out)
    with open(args.out, "w") as handle:
        handle.write("# Generated by flow/scripts/clock_balance.py\n")
        if not args.report_only:
            handle.write("".join(line + "\n" for line in out))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
