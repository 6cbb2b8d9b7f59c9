#!/usr/bin/env python3
"""Global-routing overflow by place and by the units its nets join"""

import argparse
import collections
import re
import sys

VIOLATION = re.compile(
    r"violation type: (\w+) congestion\n\tsrcs:(.*?)\n\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n"
    r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")


def fail(message):
    print(f"congestion_map: FAIL: {message}", flush=True)
    sys.exit(1)


BUFFER = re.compile(r"^(rebuffer|max_cap|load_slew|wire|split|antbuf|hold|input|output|buffer|place|repeater)\d")


# Name the unit of an instance
def unit_of(name):
    name = name.replace("\\", "")
    if "." not in name:
        return "top-level cells"
    parts = name.split(".")
    if parts[0].startswith("g_lane"):
        return parts[0]
    return parts[0]


# Read instance places and net pins from the DEF
def read_def(path, wanted):
    places = {}
    pins = {}
    units = 1000.0
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            if text.startswith("COMPONENTS "):
                section = "components"
                continue
            if text.startswith("NETS "):
                section = "nets"
                continue
            if text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
                continue
            if section == "components" and text.startswith("- "):
                match = re.search(r"- (\S+) \S+ .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if match:
                    places[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
            if section == "nets":
                if text.startswith("- "):
                    net = text.split()[1].replace("\\", "")
                    pins[net] = re.findall(r"\( (\S+) (\S+) \)", text)
                elif net is not None and text.startswith("("):
                    pins[net].extend(re.findall(r"\( (\S+) (\S+) \)", text))
                if text.startswith("+") or text.endswith(";"):
                    net = None
    return places, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="congestion report of global routing")
    parser.add_argument("def_file", help="DEF with the nets of that routing")
    parser.add_argument("--bin", type=float, default=200.0, help="map bin in um")
    parser.add_argument("--top", type=int, default=8, help="bins to explain")
    arguments = parser.parse_args()

    print(f"congestion_map: reading {arguments.report}", flush=True)
    with open(arguments.report) as handle:
        text = handle.read()
    items = VIOLATION.findall(text)
    if not items and "violation type" in text:
        fail("violations found but none parsed")
    total = collections.Counter()
    bins = collections.Counter()
    bin_nets = collections.defaultdict(collections.Counter)
    wanted = set()
    for direction, sources, capacity, usage, overflow, x0, y0, x1, y1 in items:
        key = (int(float(x0) // arguments.bin), int(float(y0) // arguments.bin), direction[0])
        bins[key] += int(overflow)
        total[direction] += int(overflow)
        for source in sources.split():
            name = source.split(":", 1)[1].replace("\\", "")
            bin_nets[key][name] += 1
            wanted.add(name)
    print(f"Overflow: {sum(total.values())} tracks ({total['Horizontal']} horizontal, {total['Vertical']} vertical) "
          f"on {len(items)} gcell edges")
    if not items:
        return

    print(f"congestion_map: reading {arguments.def_file}", flush=True)
    places, pins = read_def(arguments.def_file, wanted)
    inst_nets = collections.defaultdict(list)
    for name, members in pins.items():
        for inst, _ in members:
            inst_nets[inst].append(name)

    # Follow repair buffers to the units that a net joins
    def far_members(name):
        seen = {name}
        queue = [name]
        found = []
        while queue:
            current = queue.pop()
            for inst, pin in pins.get(current, []):
                if BUFFER.match(inst):
                    for other in inst_nets[inst]:
                        if other not in seen and len(seen) < 400:
                            seen.add(other)
                            queue.append(other)
                else:
                    found.append((inst, pin))
        return found

    # Explain the worst bins
    print()
    for key, overflow in bins.most_common(arguments.top):
        x, y, direction = key
        print(f"Bin x {x * arguments.bin:.0f}-{(x + 1) * arguments.bin:.0f} y {y * arguments.bin:.0f}-"
              f"{(y + 1) * arguments.bin:.0f} {direction}: {overflow} tracks, {len(bin_nets[key])} nets")
        pairs = collections.Counter()
        spans = []
        for name in bin_nets[key]:
            members = far_members(name) if name in pins else []
            units = sorted({unit_of(inst) for inst, _ in members if inst != "PIN"} |
                           ({"port"} if any(inst == "PIN" for inst, _ in members) else set()))
            pairs[" + ".join(units) if units else "(not in DEF)"] += 1
            points = [places[inst] for inst, _ in members if inst in places]
            if points:
                spans.append(max(p[0] for p in points) - min(p[0] for p in points))
        for units, count in pairs.most_common(6):
            print(f"    {count:5d}  {units}")
        if spans:
            spans.sort()
            print(f"    net x-span median {spans[len(spans) // 2]:.0f} um, longest {spans[-1]:.0f} um")


if __name__ == "__main__":
    main()
