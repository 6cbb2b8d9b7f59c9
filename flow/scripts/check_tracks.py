"""Macro pins and ring vias against the reserved met4 tracks"""

import json
import os
import sys

import odb
from openroad import Design, Tech


def fail(text):
    print(f"[tracks] FAIL: {text}", flush=True)
    sys.exit(1)


def load(platform, def_path):
    tech = Tech()
    for name in ("sky130_fd_sc_hd.tlef", "sky130_fd_sc_hd_merged.lef",
                 "sky130_sram_1kbyte_1rw1r_32x256_8.lef", "sky130_sram_2kbyte_1rw1r_32x512_8.lef"):
        path = os.path.join(platform, "lef", name)
        if not os.path.isfile(path):
            fail(f"missing {path}")
        tech.readLef(path)
    if not os.path.isfile(def_path):
        fail(f"missing {def_path}")
    design = Design(tech)
    design.readDef(def_path)
    return tech, design, design.getBlock()


def near_reserved(x_low, x_high, rule, dbu):
    """Return the reserved track centres within spacing of a shape's x span."""
    pitch = round(rule["pitch"] * dbu)
    offset = round(rule["offset"] * dbu)
    keep = round((rule["width"] / 2 + rule["spacing"]) * dbu)
    first = offset + ((x_low - keep - offset) // pitch) * pitch
    hits = []
    track = first
    while track - keep < x_high:
        if track + keep > x_low:
            hits.append(track)
        track += pitch
    return hits


def via_bottom_boxes(sbox, layer_name):
    """Boxes of a via on its lower layer, in block coordinates."""
    via = sbox.getTechVia() or sbox.getBlockVia()
    x, y = sbox.getViaXY()
    boxes = []
    for box in via.getBoxes():
        layer = box.getTechLayer()
        if layer is not None and layer.getName() == layer_name:
            boxes.append((box.xMin() + x, box.xMax() + x, box.yMin() + y, box.yMax() + y))
    return boxes


def main():
    if len(sys.argv) != 3:
        fail("usage: check_tracks.py PLATFORM DEF")
    platform, def_path = sys.argv[1], sys.argv[2]
    with open(os.path.join(platform, "rules.json")) as handle:
        rule = json.load(handle)["reserved_track"]
    tech, design, block = load(platform, def_path)
    dbu = block.getDbUnitsPerMicron()
    layer = rule["layer"]
    findings = []

    # Macro pins
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        fail("no macro in the layout")
    pins = 0
    for inst in macros:
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            layers = {box.getTechLayer().getName() for mpin in mterm.getMPins() for box in mpin.getGeometry()
                      if box.getTechLayer() is not None}
            if layer not in layers:
                continue
            if len(layers) != 1 or len(mterm.getMPins()) != 1 or len(mterm.getMPins()[0].getGeometry()) != 1:
                fail(f"pin {inst.getName()}/{mterm.getName()} has more than one shape; its box would hide them")
            rect = iterm.getBBox()
            pins += 1
            for track in near_reserved(rect.xMin(), rect.xMax(), rule, dbu):
                findings.append(f"pin {inst.getName()}/{mterm.getName()} at x {rect.xMin() / dbu:.3f}"
                                f"-{rect.xMax() / dbu:.3f} near reserved track {track / dbu:.3f}")
    print(f"[tracks] {len(macros)} macros, {pins} met4 pin shapes", flush=True)

    # Supply vias on met4 over the macros and elsewhere
    boxes = [inst.getBBox() for inst in macros]
    ring_vias = 0
    other_vias = 0
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        if net is None:
            fail(f"no supply net {net_name}")
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if not sbox.isVia():
                    if sbox.getTechLayer().getName() == layer:
                        for track in near_reserved(sbox.xMin(), sbox.xMax(), rule, dbu):
                            findings.append(f"strap {net_name} at x {sbox.xMin() / dbu:.3f} near reserved track {track / dbu:.3f}")
                    continue
                for x_low, x_high, y_low, y_high in via_bottom_boxes(sbox, layer):
                    on_macro = any(b.xMin() <= x_low and x_high <= b.xMax() and b.yMin() <= y_low and y_high <= b.yMax() for b in boxes)
                    if on_macro:
                        ring_vias += 1
                    else:
                        other_vias += 1
                    for track in near_reserved(x_low, x_high, rule, dbu):
                        kind = "ring via" if on_macro else "via"
                        findings.append(f"{kind} {net_name} at {x_low / dbu:.3f},{y_low / dbu:.3f} near reserved track {track / dbu:.3f}")
    print(f"[tracks] {ring_vias} ring vias, {other_vias} other supply vias on {layer}", flush=True)
    if ring_vias == 0:
        fail("no ring via found over any macro")

    # Verdict
    for line in findings:
        print(f"[tracks] {line}")
    if findings:
        fail(f"{len(findings)} shapes within spacing of a reserved {layer} track")
    print("[tracks] PASS: no macro pin, ring via or strap within spacing of a reserved track", flush=True)


if __name__ == "__main__":
    main()
