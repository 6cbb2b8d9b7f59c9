# Reserved met4 tracks over the SRAM abstracts

import argparse
import bisect
import json
import os
import sys

import klayout.db as kdb
import odb

# Drawing and pin datatypes of met4 in the kit's GDS
MET4_GDS = [(71, 20), (71, 16)]
ORIENTS = [("N", "R0"), ("S", "R180"), ("FN", "MY"), ("FS", "MX"),
           ("W", "R90"), ("E", "R270"), ("FW", "MXR90"), ("FE", "MYR90")]


def fail(text):
    print(f"[sram_tracks] FAIL: {text}", flush=True)
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    return path


def turned(box, transform, west):
    """Return a box's x span as the master is turned, from the outline's west edge."""
    xs = []
    for x, y in box:
        point = odb.Point(x, y)
        transform.apply(point)
        xs.append(point.x() - west)
    return min(xs), max(xs)


def outline(master, transform):
    """Return the west edge and width of the turned outline, in the master's turned coordinates."""
    west, east = turned(((0, 0), (master.getWidth(), master.getHeight())), transform, 0)
    return west, east - west


def abstract_spans(master, layer, orient):
    """Return (signal pin, x span) for every shape of the abstract on a layer, as turned."""
    transform = odb.dbTransform(orient)
    west, _ = outline(master, transform)
    boxes = [(False, box) for box in master.getObstructions()]
    for mterm in master.getMTerms():
        signal = mterm.getSigType() not in ("POWER", "GROUND")
        boxes += [(signal, box) for mpin in mterm.getMPins() for box in mpin.getGeometry()]
    spans = []
    for signal, box in boxes:
        if box.getTechLayer() is None or box.getTechLayer().getName() != layer:
            continue
        low, high = turned(((box.xMin(), box.yMin()), (box.xMax(), box.yMax())), transform, west)
        spans.append((signal, low, high))
    return spans


def layout_boxes(gds_path, master):
    """Read the master's met4 from the kit's GDS as rectangles in database units."""
    layout = kdb.Layout()
    layout.read(need(gds_path))
    if abs(layout.dbu - 0.001) > 1e-9:
        fail(f"{gds_path} has a unit of {layout.dbu} um, not 0.001")
    top = layout.cell(master.getName())
    if top is None:
        fail(f"{gds_path} has no cell {master.getName()}")
    size = top.bbox()
    if (size.left, size.bottom, size.right, size.top) != (0, 0, master.getWidth(), master.getHeight()):
        fail(f"{master.getName()} spans {size} in its GDS, unlike its abstract")
    region = kdb.Region()
    for layer, datatype in MET4_GDS:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region.insert(top.begin_shapes_rec(index))
    if region.is_empty():
        fail(f"{gds_path} has no met4 in {master.getName()}")
    boxes = []
    for piece in region.merged().decompose_trapezoids_to_region(kdb.Polygon.TD_htrapezoids).each():
        if not piece.is_box():
            fail(f"met4 piece {piece} of {master.getName()} is not a rectangle")
        box = piece.bbox()
        boxes.append(((box.left, box.bottom), (box.right, box.top)))
    return boxes


def layout_spans(boxes, master, orient):
    transform = odb.dbTransform(orient)
    west, _ = outline(master, transform)
    return [(False, *turned(box, transform, west)) for box in boxes]


def merged(spans):
    """Join overlapping x spans, since a track only needs to know whether anything is near it."""
    joined = []
    for low, high in sorted((low, high) for _, low, high in spans):
        if joined and low <= joined[-1][1]:
            joined[-1][1] = max(joined[-1][1], high)
        else:
            joined.append([low, high])
    return joined


def count(width, spans, joined, phase, pitch, keep):
    """Count the tracks whose keep-out meets the outline, those blocked, and the signal pins near a track."""
    # Track centres from the outline's west edge, with one track at -phase
    centres = [centre for centre in range(-phase, width + keep, pitch) if centre > -keep]
    blocked = 0
    highs = [high for _, high in joined]
    for centre in centres:
        # Take the first joined span that ends past the keep-out's west edge
        index = bisect.bisect_right(highs, centre - keep)
        if index < len(joined) and joined[index][0] < centre + keep:
            blocked += 1
    pins = 0
    for signal, low, high in spans:
        # Take the first track whose keep-out ends past the pin's west edge
        centre = -phase + ((low - keep + phase) // pitch + 1) * pitch
        if signal and centre - keep < high:
            pins += 1
    return len(centres), blocked, pins


def main():
    parser = argparse.ArgumentParser(description="Reserved met4 tracks blocked by each SRAM abstract in each orientation.",
                                     epilog="Run it in OpenROAD: openroad -python -exit flow/scripts/sram_tracks.py PLATFORM")
    parser.add_argument("platform", help="the flow's platform copy")
    parser.add_argument("--gds", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref",
                                                      "sky130_sram_macros", "gds"),
                        help="folder of the kit's SRAM GDS")
    args = parser.parse_args()

    # Read the rule and the abstracts
    with open(need(os.path.join(args.platform, "rules.json"))) as handle:
        rules = json.load(handle)
    rule = rules["reserved_track"]
    db = odb.dbDatabase.create()
    tech_lef = need(os.path.join(args.platform, "lef", "sky130_fd_sc_hd.tlef"))
    odb.read_lef(db, tech_lef)
    grid = db.getTech().getManufacturingGrid()
    if grid <= 0:
        fail(f"{tech_lef} gives no manufacturing grid")
    dbu = db.getTech().getDbUnitsPerMicron()
    pitch = round(rule["pitch"] * dbu)
    keep = round((rule["width"] / 2 + rule["spacing"]) * dbu)
    print(f"[sram_tracks] tracks every {pitch / dbu:.3f} um on {rule['layer']}, keep-out {keep / dbu:.3f} um "
          f"either side, x phases every {grid / dbu:.3f} um", flush=True)
    masters = []
    for name in rules["sram_macros"]:
        library = odb.read_lef(db, need(os.path.join(args.platform, "lef", f"{name}.lef")))
        master = library.findMaster(name) if library is not None else None
        if master is None:
            fail(f"no macro {name} in its LEF")
        masters.append(master)

    # Count every orientation at every x phase on the manufacturing grid
    # A range gives the fewest and the most over the phases, and the free figure is the best phase's. The
    # abstract's obstructions cover the array whole, so the kit's GDS is counted beside it.
    print(f"{'macro':34} {'orient':6} {'width um':>8} {'tracks':>8} {'blocked':>17} {'free':>11} {'signal pins near a track':>25}")
    print(f"{'':34} {'':6} {'':>8} {'':>8} {'LEF':>8} {'GDS':>8} {'LEF':>5} {'GDS':>5}")
    for master in masters:
        boxes = layout_boxes(os.path.join(args.gds, f"{master.getName()}.gds"), master)
        print(f"[sram_tracks] {master.getName()}: {len(boxes)} met4 rectangles in its GDS", flush=True)
        for def_name, orient in ORIENTS:
            _, width = outline(master, odb.dbTransform(orient))
            spans = abstract_spans(master, rule["layer"], orient)
            if not any(signal for signal, _, _ in spans):
                fail(f"{master.getName()} has no {rule['layer']} signal pin")
            joined = merged(spans)
            drawn = merged(layout_spans(boxes, master, orient))
            results = []
            for phase in range(0, pitch, grid):
                tracks, blocked, pins = count(width, spans, joined, phase, pitch, keep)
                _, drawn_blocked, _ = count(width, [], drawn, phase, pitch, keep)
                results.append((tracks, blocked, drawn_blocked, pins))
            tracks = [result[0] for result in results]
            blocked = [result[1] for result in results]
            drawn_blocked = [result[2] for result in results]
            pins = [result[3] for result in results]
            free = max(result[0] - result[1] for result in results)
            drawn_free = max(result[0] - result[2] for result in results)
            clear = [result for result in results if result[3] == 0]
            clear_free = max((result[0] - result[2] for result in clear), default=None)
            print(f"{master.getName():34} {def_name:6} {width / dbu:8.2f} {min(tracks):>4}-{max(tracks):<3} "
                  f"{min(blocked):>4}-{max(blocked):<3} {min(drawn_blocked):>4}-{max(drawn_blocked):<3} {free:>5} {drawn_free:>5} "
                  f"{min(pins):>9}-{max(pins):<3} (none at {len(clear)} of {len(results)} phases"
                  + (f", {clear_free} free in the GDS there)" if clear else ")"), flush=True)
    print("[sram_tracks] done", flush=True)


if __name__ == "__main__":
    main()
