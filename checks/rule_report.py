# Manufacturability rule report

import argparse
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checklib import ROOT, Check, CheckError, load_database, need_file
from listed import pending_rows

CLOCK_PORTS = ["core_clk", "axil_clk"]
CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N"}
GATED_OUTPUT = "GCLK"
LOW_LAYERS = {"met1", "met2", "via", "via2", "mcon"}
PIN_REACH_UM = 1.0
NEIGHBOUR_PREFIXES = ("sky130_fd_sc_hd__fill_", "sky130_fd_sc_hd__decap_", "sky130_fd_sc_hd__tapvpwrvgnd_", "sky130_fd_sc_hd__tap_")
LISTED = 50
PENDING_KEY = "rule3-sram-outlines"


def via_boxes(via, origin):
    """Yield (layer name, box) for each layer of a via placed at a point."""
    import odb
    x, y = origin
    for box in via.getBoxes():
        yield box.getTechLayer().getName(), odb.Rect(box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)


def wire_shapes(net):
    """Yield (layer name, box) for every wire segment and via box of a routed net."""
    import odb
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                yield from via_boxes(shape.getTechVia() or shape.getVia(), shape.getViaXY())
            else:
                # Copy the box, since the iterator fills the same shape object at every step
                yield shape.getTechLayer().getName(), odb.Rect(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def special_shapes(net):
    """Yield (layer name, box) for every special wire and via box of a net."""
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                yield from via_boxes(sbox.getTechVia() or sbox.getBlockVia(), sbox.getViaXY())
            else:
                yield sbox.getTechLayer().getName(), sbox


def pin_boxes(net):
    """Return the shapes of every cell pin and block pin on a net."""
    boxes = []
    for iterm in net.getITerms():
        geometries = iterm.getGeometries()
        boxes.extend(box for _, box in geometries)
        if not geometries:
            boxes.append(iterm.getBBox())
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            boxes.extend(bpin.getBoxes())
    return boxes


def clock_tree(block, ports):
    """Walk the clock network from the ports; return each net's role, 'branch' or 'leaf'."""
    roles = {}
    queue = []
    for name in ports:
        bterm = block.findBTerm(name)
        if bterm is None or bterm.getNet() is None:
            raise CheckError(f"no clock port {name} with a net")
        queue.append(bterm.getNet())
    while queue:
        net = queue.pop()
        if net.getName() in roles:
            continue
        roles[net.getName()] = "leaf"
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.isBlock():
                continue
            pin = iterm.getMTerm().getName()
            names = {mterm.getName() for mterm in master.getMTerms()}
            if names & CLOCK_PINS:
                if pin in CLOCK_PINS and GATED_OUTPUT in names:
                    outputs = [inst.findITerm(GATED_OUTPUT)]
                else:
                    continue
            else:
                outputs = [term for term in inst.getITerms() if term.isOutputSignal()]
            for output in outputs:
                if output is not None and output.getNet() is not None:
                    roles[net.getName()] = "branch"
                    queue.append(output.getNet())
    return roles


def inside_reach(box, pins, reach):
    for pin in pins:
        if (box.xMin() >= pin.xMin() - reach and box.xMax() <= pin.xMax() + reach
                and box.yMin() >= pin.yMin() - reach and box.yMax() <= pin.yMax() + reach):
            return True
    return False


def track_range(x_low, x_high, offset, pitch, keep, count):
    """Return the indices of the reserved tracks whose keep-out overlaps an x span."""
    first = max(0, (x_low - keep - offset) // pitch + 1)
    last = min(count - 1, -((offset - x_high - keep) // pitch) - 1)
    return range(first, last + 1)


def macro_shapes(inst, layer):
    """Return the x spans of a placed macro's shapes on one layer, obstructions and pins alike."""
    import odb
    transform = inst.getTransform()
    boxes = [box for box in inst.getMaster().getObstructions()]
    boxes += [box for mterm in inst.getMaster().getMTerms() for mpin in mterm.getMPins() for box in mpin.getGeometry()]
    spans = []
    for box in boxes:
        if box.getTechLayer() is None or box.getTechLayer().getName() != layer:
            continue
        xs = []
        for x, y in ((box.xMin(), box.yMin()), (box.xMax(), box.yMax())):
            point = odb.Point(x, y)
            transform.apply(point)
            xs.append(point.x())
        spans.append((min(xs), max(xs)))
    return spans


def free_bands(indices):
    """Group track indices into runs of consecutive ones, as (first, last) pairs."""
    runs = []
    for index in sorted(indices):
        if runs and index == runs[-1][1] + 1:
            runs[-1][1] = index
        else:
            runs.append([index, index])
    return [(first, last) for first, last in runs]


def band_total_fault(bands, free):
    total = sum(last - first + 1 for first, last in bands)
    if total != free:
        return f"the free bands hold {total} reserved tracks, not the {free} counted free"
    return ""


def row_figures(reason):
    """Return (blocked, tracks, free) as a pending row states them, or None where it lacks one."""
    blocked = re.search(r"([\d,]+) of ([\d,]+) reserved tracks blocked", reason)
    free = re.search(r"([\d,]+) free\b", reason)
    if blocked is None or free is None:
        return None
    return tuple(int(figure.replace(",", "")) for figure in (*blocked.groups(), free.group(1)))


def where(box, dbu):
    return f"({box.xMin() / dbu:.3f} {box.yMin() / dbu:.3f}) ({box.xMax() / dbu:.3f} {box.yMax() / dbu:.3f})"


def main():
    parser = argparse.ArgumentParser(description="Manufacturability rules on a routed database.",
                                     epilog="Run it in OpenROAD: openroad -python -exit checks/rule_report.py DEF")
    parser.add_argument("database", help="routed DEF")
    parser.add_argument("--platform", default=os.path.join(ROOT, "build", "flow", "platform"))
    parser.add_argument("--report", default=os.path.join(ROOT, "build", "checks", "rule_report.txt"))
    parser.add_argument("--clock", action="append", help="clock port (default core_clk and axil_clk)")
    parser.add_argument("--pending", default=os.path.join(ROOT, "tb", "pending"), help="open items (default tb/pending)")
    args = parser.parse_args()
    check = Check("rule_report")

    def body(check):
        with open(need_file(os.path.join(args.platform, "rules.json"), "platform rules")) as handle:
            rules = json.load(handle)
        _, block = load_database(args.platform, args.database)
        dbu = block.getDbUnitsPerMicron()
        nets = list(block.getNets())
        check.log(f"read {args.database}: {len(block.getInsts())} instances, {len(nets)} nets")
        routed = sum(1 for net in nets if net.getWire() is not None)
        check.log(f"{routed} routed nets")
        report = [f"# Generated by checks/rule_report.py from {args.database}"]
        if routed == 0:
            report.append("the database has no routed signal net")

        # Rule 1: clock trunks and branches on met3 and met4
        roles = clock_tree(block, args.clock or CLOCK_PORTS)
        branches = [block.findNet(name) for name, role in sorted(roles.items()) if role == "branch"]
        check.log(f"rule 1: {len(roles)} clock nets, {len(branches)} above the leaf level")
        reach = round(PIN_REACH_UM * dbu)
        clock_faults = []
        for net in branches:
            if net.getWire() is None:
                clock_faults.append(f"{net.getName()}: not routed")
                continue
            pins = pin_boxes(net)
            for layer, box in wire_shapes(net):
                if layer in LOW_LAYERS and not inside_reach(box, pins, reach):
                    clock_faults.append(f"{net.getName()}: {layer} shape {where(box, dbu)} farther than {PIN_REACH_UM} um from its pins")
        report.append(f"rule 1, clock nets above the leaf level off met3 and met4: {len(clock_faults)} faults on {len(branches)} nets")
        report += [f"  {line}" for line in clock_faults[:LISTED]]

        # Rule 2: padding sites hold only fill, decap or tap cells
        padded = set(rules["padded_masters"])
        rows = defaultdict(list)
        for inst in block.getInsts():
            if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
                continue
            box = inst.getBBox()
            rows[box.yMin()].append((box.xMin(), box.xMax(), inst))
        for row in rows.values():
            row.sort(key=lambda entry: entry[0])
        padding_faults = []
        padded_count = 0
        macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
        for y, row in rows.items():
            for index, (x0, x1, inst) in enumerate(row):
                if inst.getMaster().getName() not in padded:
                    continue
                padded_count += 1
                site = rules["padding_sites"] * inst.getMaster().getSite().getWidth()
                for side, low, high, step in (("west", x0 - site, x0, -1), ("east", x1, x1 + site, 1)):
                    # Walk outwards along the row until a cell lies past the padding site
                    probe = index + step
                    while 0 <= probe < len(row):
                        n0, n1, neighbour = row[probe]
                        if (step < 0 and n1 <= low) or (step > 0 and n0 >= high):
                            break
                        if not neighbour.getMaster().getName().startswith(NEIGHBOUR_PREFIXES):
                            padding_faults.append(f"{inst.getName()} ({inst.getMaster().getName()}): {neighbour.getName()} ({neighbour.getMaster().getName()}) in its {side} padding site")
                        probe += step
                    for macro in macros:
                        box = macro.getBBox()
                        if box.xMin() < high and box.xMax() > low and box.yMin() < inst.getBBox().yMax() and box.yMax() > y:
                            padding_faults.append(f"{inst.getName()}: macro {macro.getName()} in its {side} padding site")
        check.log(f"rule 2: {padded_count} padded instances")
        if padded_count == 0:
            raise CheckError("no instance of a padded master found")
        report.append(f"rule 2, padded cells with a neighbour other than fill, decap or tap: {len(padding_faults)} of {padded_count}")
        report += [f"  {line}" for line in padding_faults[:LISTED]]

        # Rule 3: nothing on a reserved met4 track
        track = rules["reserved_track"]
        offset = round(track["offset"] * dbu)
        pitch = round(track["pitch"] * dbu)
        keep = round((track["width"] / 2 + track["spacing"]) * dbu)
        track_faults = []
        shapes = 0
        die = block.getDieArea()
        track_count = len(range(offset, die.xMax(), pitch))
        wired = set()
        for net in nets:
            for layer, box in list(wire_shapes(net)) + list(special_shapes(net)):
                if layer != track["layer"]:
                    continue
                shapes += 1
                # Take the first track whose keep-out ends past the shape's west edge
                index = max(0, (box.xMin() - keep - offset) // pitch + 1)
                centre = offset + index * pitch
                if centre - keep < box.xMax() and centre + keep > box.xMin():
                    track_faults.append(f"{net.getName()}: {layer} shape {where(box, dbu)} on the reserved track at x {centre / dbu:.3f}")
                    wired.update(track_range(box.xMin(), box.xMax(), offset, pitch, keep, track_count))
        check.log(f"rule 3: {shapes} {track['layer']} shapes against tracks at {track['offset']} + k * {track['pitch']} um, keep-out {keep / dbu:.3f} um")
        report.append(f"rule 3, the block's {track['layer']} wires and vias within {keep / dbu:.3f} um of a reserved track's centre: "
                      f"{len(track_faults)} of {shapes}, so the block's wiring keeps {track_count - len(wired)} of the {track_count} reserved tracks free")
        report += [f"  {line}" for line in track_faults[:LISTED]]

        # Rule 3 over the SRAM outlines, where the kit's layouts draw met4 of their own
        # The line is always written, so that rule 3 never reads as clean without it. A NOT MET passes only
        # while the pending list carries it with the figures measured here (design review finding DR-18).
        crossing = set()
        blocked = set()
        for inst in macros:
            master = inst.getMaster()
            if master.getName() not in rules["sram_macros"]:
                raise CheckError(f"macro {inst.getName()} ({master.getName()}) is not an SRAM of the platform rules")
            if inst.getPlacementStatus() in ("NONE", "UNPLACED"):
                raise CheckError(f"SRAM {inst.getName()} is not placed")
            outline = inst.getBBox()
            crossing.update(track_range(outline.xMin(), outline.xMax(), offset, pitch, keep, track_count))
            met4 = macro_shapes(inst, track["layer"])
            if not met4:
                raise CheckError(f"SRAM master {master.getName()} has no {track['layer']} shape in its abstract")
            for x_low, x_high in met4:
                blocked.update(track_range(x_low, x_high, offset, pitch, keep, track_count))
        free = track_count - len(blocked | wired)
        check.log(f"rule 3 over SRAM outlines: {len(macros)} SRAMs, {len(crossing)} reserved tracks cross them")
        if not macros:
            sram_line = "rule 3 over SRAM outlines: no SRAM in the layout"
        elif blocked:
            sram_line = (f"rule 3 over SRAM outlines: NOT MET, the macros' own {track['layer']} blocks {len(blocked)} of the "
                         f"{len(crossing)} reserved tracks that cross an SRAM outline ({len(macros)} SRAMs, "
                         f"the kit's SRAM layout, design review finding DR-18)")
        else:
            sram_line = (f"rule 3 over SRAM outlines: met, no macro {track['layer']} on the {len(crossing)} reserved tracks "
                         f"that cross an SRAM outline ({len(macros)} SRAMs)")
        report.append(sram_line)

        # Hold the NOT MET line against its pending row
        pending = os.path.abspath(args.pending)
        shown = os.path.relpath(pending, ROOT) if pending.startswith(ROOT + os.sep) else args.pending
        measured = (len(blocked), track_count, free)
        pending_faults = []
        try:
            row = pending_rows(pending).get(PENDING_KEY)
        except (OSError, ValueError) as error:
            row = None
            pending_faults.append(f"{shown} cannot be read ({error})")
        if row is not None:
            listed = row_figures(row)
            if listed is None:
                pending_faults.append(f"{shown} row {PENDING_KEY} gives no figure ('N of M reserved tracks blocked' and 'K free')")
            elif listed != measured:
                pending_faults.append(f"{shown} row {PENDING_KEY} is stale: it gives {listed[0]} of {listed[1]} reserved tracks "
                                      f"blocked and {listed[2]} free, the layout has {measured[0]} of {measured[1]} and {measured[2]}")
        sram_open = bool(macros) and bool(blocked)
        if sram_open and row is None:
            pending_faults.append(f"rule 3 over SRAM outlines is NOT MET, and {shown} does not list {PENDING_KEY}")
        elif sram_open and not pending_faults:
            report.append(f"listed in {shown} as {PENDING_KEY}")
        elif not sram_open and row is not None:
            pending_faults.append(f"{shown} lists {PENDING_KEY}, but rule 3 holds over the SRAM outlines")
        report.append(f"rule 3 over the block's whole height: {free} of the {track_count} reserved tracks are free")

        # Free reserved tracks in bands of consecutive tracks
        bands = free_bands(set(range(track_count)) - blocked - wired)
        band_lines = [f"  x {(offset + first * pitch) / dbu:.2f} to {(offset + last * pitch) / dbu:.2f} um, {last - first + 1} tracks"
                      for first, last in bands]
        report.append(f"rule 3, free reserved tracks in {len(bands)} bands, track centres from the block's origin:")
        report += band_lines
        band_fault = band_total_fault(bands, free)

        # Write the report
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write("\n".join(report) + "\n")
        for line in report[1:]:
            if not line.startswith("  ") or line in band_lines:
                check.log(line)
        check.log(f"report {args.report}")
        faults = []
        if routed == 0:
            faults.append("the database is not routed")
        if clock_faults:
            faults.append(f"{len(clock_faults)} clock-layer faults")
        if padding_faults:
            faults.append(f"{len(padding_faults)} padding sites taken")
        if track_faults:
            faults.append(f"{len(track_faults)} shapes on reserved tracks")
        faults += pending_faults
        if band_fault:
            faults.append(band_fault)
        return "; ".join(faults)

    check.run(body)


if __name__ == "__main__":
    main()
