# Abstract LEF of the block
#
# Run with: openroad -python -exit flow/scripts/views_lef.py write|check PLATFORM DEF GDS LEF

import json
import os
import sys
import traceback

import klayout.db as kdb
import odb
from openroad import Design, Tech

TECH_LEF = "sky130_fd_sc_hd.tlef"
CELL_LEFS = ["sky130_fd_sc_hd_merged.lef", "sky130_sram_1kbyte_1rw1r_32x256_8.lef",
             "sky130_sram_2kbyte_1rw1r_32x512_8.lef"]
FULL_LAYERS = ["li1", "met1"]
PIN_CUT_LAYERS = ["met2", "met3"]
# Drawing and pin datatypes of met4 in the kit's GDS
MET4_GDS = [(71, 20), (71, 16)]
LISTED = 20


def log(text):
    print(f"[views_lef] {text}", flush=True)


def fail(text):
    print(f"[views_lef] FAIL: {text}", flush=True)
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    return path


def load(platform, def_path):
    tech = Tech()
    for name in [TECH_LEF] + CELL_LEFS:
        tech.readLef(need(os.path.join(platform, "lef", name)))
    design = Design(tech)
    design.readDef(need(def_path))
    block = design.getBlock()
    if block is None:
        fail(f"no design in {def_path}")
    return tech, design, block


def reserved_tracks(platform, die):
    """Return the layer, the keep-out and wire half widths and the track centres, in database units."""
    with open(need(os.path.join(platform, "rules.json"))) as handle:
        rule = json.load(handle)["reserved_track"]
    dbu = 1000
    offset = round(rule["offset"] * dbu)
    pitch = round(rule["pitch"] * dbu)
    keep = round((rule["width"] / 2 + rule["spacing"]) * dbu)
    half_width = round(rule["width"] / 2 * dbu)
    centres = list(range(offset, die.xMax(), pitch))
    return rule["layer"], keep, half_width, centres


def layout_met4(gds_path, top_name, die):
    """Read every met4 shape of the final GDS as one merged region in database units."""
    layout = kdb.Layout()
    options = kdb.LoadLayoutOptions()
    options.create_other_layers = False
    layer_map = kdb.LayerMap()
    for layer, datatype in MET4_GDS:
        layer_map.map(kdb.LayerInfo(layer, datatype), 0)
    options.layer_map = layer_map
    layout.read(need(gds_path), options)
    if abs(layout.dbu - 0.001) > 1e-9:
        fail(f"{gds_path} has a unit of {layout.dbu} um, not 0.001")
    top = layout.cell(top_name)
    if top is None:
        fail(f"{gds_path} has no cell {top_name}")
    region = kdb.Region()
    for index in layout.layer_indexes():
        region.insert(top.begin_shapes_rec(index))
    if region.is_empty():
        fail(f"{gds_path} has no met4 shapes")
    region.merge()
    outside = region - kdb.Region(kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax()))
    if not outside.is_empty():
        fail(f"{gds_path} has met4 outside the die")
    return region


def sram_outlines(block):
    """Return the placed outlines of the macros as a merged region in database units."""
    region = kdb.Region()
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            region.insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return region.merged()


def windows(keep, centres, die):
    region = kdb.Region()
    for centre in centres:
        region.insert(kdb.Box(centre - keep, die.yMin(), centre + keep, die.yMax()))
    return region


def rectangles(region, vertical):
    """Split a merged region into rectangles, in slabs along the layer's direction."""
    mode = kdb.Polygon.TD_vtrapezoids if vertical else kdb.Polygon.TD_htrapezoids
    boxes = []
    for polygon in region.merged().decompose_trapezoids_to_region(mode).each():
        if not polygon.is_box():
            fail(f"obstruction piece {polygon} is not a rectangle")
        boxes.append(polygon.bbox())
    return boxes


def um(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def rect_line(box):
    return f"        RECT {um(box.left)} {um(box.bottom)} {um(box.right)} {um(box.top)} ;"


def antenna_areas(platform):
    """Return {(cell, pin): [gate area, diffusion area]} from the cell and SRAM LEFs."""
    areas = {}
    for name in CELL_LEFS:
        cell = pin = None
        with open(os.path.join(platform, "lef", name)) as handle:
            for line in handle:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    cell = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and cell and pin:
                    slot = 0 if words[0] == "ANTENNAGATEAREA" else 1
                    areas.setdefault((cell, pin), [0.0, 0.0])[slot] += float(words[1])
    if not areas:
        fail("no antenna areas found in the cell LEFs")
    return areas


def port_antenna(bterm, areas):
    """Sum the gate and diffusion areas of the cell pins on a port's net."""
    gate = diffusion = 0.0
    net = bterm.getNet()
    if net is None:
        return gate, diffusion
    for iterm in net.getITerms():
        gate_area, diffusion_area = areas.get((iterm.getInst().getMaster().getName(), iterm.getMTerm().getName()), (0.0, 0.0))
        gate += gate_area
        diffusion += diffusion_area
    return gate, diffusion


def pin_shapes(bterm):
    shapes = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            shapes.append((box.getTechLayer().getName(), kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return shapes


def write(platform, def_path, gds_path, lef_path):
    # Read the layout
    log(f"reading {def_path}")
    tech, design, block = load(platform, def_path)
    if block.getDbUnitsPerMicron() != 1000:
        fail("the DEF is not in units of 0.001 um")
    die = block.getDieArea()
    if die.xMin() != 0 or die.yMin() != 0:
        fail("the die does not start at the origin")
    name = block.getName()
    die_region = kdb.Region(kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax()))

    # Find the reserved tracks and the met4 that sits on them
    layer, keep, _, centres = reserved_tracks(platform, die)
    if layer != "met4":
        fail(f"reserved tracks on {layer}, expected met4")
    log(f"reading met4 of {gds_path}")
    met4 = layout_met4(gds_path, name, die)
    open_bands = windows(keep, centres, die)
    closed = met4 & open_bands
    closed_tracks = {centre for centre in centres
                     if not (closed & kdb.Region(kdb.Box(centre - keep, die.yMin(), centre + keep, die.yMax()))).is_empty()}
    log(f"{len(centres)} reserved tracks, keep-out {um(keep)} um either side of the centre")
    log(f"{len(closed_tracks)} of them have met4 of the layout within the keep-out somewhere, "
        f"and stay obstructed there: {closed.count()} pieces")

    # Obstruct met4 over the SRAM outlines whole
    # The kit's SRAM layouts draw met4 on most reserved tracks inside their outlines (design review finding
    # DR-18), so a chip net could not follow any track across them.
    srams = sram_outlines(block)
    outside = closed - srams
    log(f"{len(srams)} SRAM outlines obstructed on met4; {outside.count()} pieces of met4 on reserved tracks lie outside them")

    # Collect pins
    signal_pins = []
    supply_pins = []
    cut_regions = {layer_name: kdb.Region() for layer_name in PIN_CUT_LAYERS}
    for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
        shapes = pin_shapes(bterm)
        if not shapes:
            fail(f"pin {bterm.getName()} has no shape")
        if bterm.getSigType() in ("POWER", "GROUND"):
            if any(layer_name != "met5" for layer_name, _ in shapes):
                fail(f"supply pin {bterm.getName()} has shapes off met5")
            supply_pins.append((bterm, shapes))
            continue
        for layer_name, box in shapes:
            if layer_name not in PIN_CUT_LAYERS:
                fail(f"pin {bterm.getName()} on {layer_name}, expected one of {PIN_CUT_LAYERS}")
            spacing = tech.getDB().getTech().findLayer(layer_name).getSpacing()
            cut_regions[layer_name].insert(box.enlarged(spacing, spacing))
        signal_pins.append((bterm, shapes))
    if len(supply_pins) != 2:
        fail(f"{len(supply_pins)} supply pins, expected 2")
    log(f"{len(signal_pins)} signal pins, supply pins {', '.join(term.getName() for term, _ in supply_pins)}")

    # Build obstructions
    obstructions = []
    for layer_name in FULL_LAYERS:
        obstructions.append((layer_name, [die_region.bbox()]))
    for layer_name in PIN_CUT_LAYERS:
        vertical = tech.getDB().getTech().findLayer(layer_name).getDirection() == "VERTICAL"
        obstructions.append((layer_name, rectangles(die_region - cut_regions[layer_name], vertical)))
    obstructions.append(("met4", rectangles((die_region - open_bands) + closed + srams, True)))

    # Sum the antenna areas behind each signal pin, so that the chip's antenna check sees them
    areas = antenna_areas(platform)
    antenna = {bterm.getName(): port_antenna(bterm, areas) for bterm, _ in signal_pins}
    unprotected = [pin_name for pin_name, (gate, diffusion) in antenna.items() if gate == 0 and diffusion == 0
                   and block.findBTerm(pin_name).getIoType() == "OUTPUT"]
    if unprotected:
        fail(f"outputs without a driver's diffusion area: {' '.join(unprotected)}")
    log(f"antenna areas on {sum(1 for gate, _ in antenna.values() if gate > 0)} pins with gates and "
        f"{sum(1 for _, diffusion in antenna.values() if diffusion > 0)} with diffusion")

    # Write the LEF
    lines = [
        f"# Abstract of {name}, generated by flow/scripts/views_lef.py from {os.path.basename(def_path)}"
        f" and {os.path.basename(gds_path)}",
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "",
        f"MACRO {name}",
        "    CLASS BLOCK ;",
        f"    FOREIGN {name} 0 0 ;",
        "    ORIGIN 0 0 ;",
        f"    SIZE {um(die.xMax())} BY {um(die.yMax())} ;",
        # Allow only the flip about the x axis, which keeps the reserved tracks at their x positions
        "    SYMMETRY X ;",
    ]
    for bterm, shapes in signal_pins + supply_pins:
        direction = bterm.getIoType()
        lines += [f"    PIN {bterm.getName()}", f"        DIRECTION {direction} ;", f"        USE {bterm.getSigType()} ;"]
        gate, diffusion = antenna.get(bterm.getName(), (0.0, 0.0))
        if gate > 0:
            lines.append(f"        ANTENNAGATEAREA {gate:.4f} ;")
        if diffusion > 0:
            lines.append(f"        ANTENNADIFFAREA {diffusion:.4f} ;")
        if bterm.getSigType() in ("POWER", "GROUND"):
            lines.append("        SHAPE ABUTMENT ;")
        for layer_name, box in shapes:
            lines += ["        PORT", f"        LAYER {layer_name} ;", rect_line(box), "        END"]
        lines.append(f"    END {bterm.getName()}")
    lines.append("    OBS")
    for layer_name, boxes in obstructions:
        lines.append(f"        LAYER {layer_name} ;")
        lines += [rect_line(box) for box in boxes]
    lines += ["    END", f"END {name}", "", "END LIBRARY", ""]
    with open(lef_path, "w") as handle:
        handle.write("\n".join(lines))
    counts = ", ".join(f"{layer_name} {len(boxes)}" for layer_name, boxes in obstructions)
    log(f"wrote {lef_path}: {len(signal_pins) + len(supply_pins)} pins, obstruction rectangles {counts}")
    return tech, design, block, met4


def check(platform, block, met4, lef_path):
    # Read the abstract back with OpenROAD's LEF reader
    log(f"reading {lef_path} back")
    database = odb.dbDatabase.create()
    odb.read_lef(database, need(os.path.join(platform, "lef", TECH_LEF)))
    library = odb.read_lef(database, need(lef_path))
    if library is None:
        fail(f"OpenROAD could not read {lef_path}")
    masters = list(library.getMasters())
    if len(masters) != 1:
        fail(f"{len(masters)} macros in {lef_path}, expected 1")
    master = masters[0]
    if not master.isBlock():
        fail(f"{master.getName()} is not CLASS BLOCK")

    # Compare size and pins with the layout
    die = block.getDieArea()
    if master.getName() != block.getName():
        fail(f"macro {master.getName()} against design {block.getName()}")
    if (master.getWidth(), master.getHeight()) != (die.xMax(), die.yMax()):
        fail(f"size {master.getWidth()} x {master.getHeight()} against the die {die.xMax()} x {die.yMax()}")
    faults = []
    terms = {term.getName(): term for term in master.getMTerms()}
    ports = {bterm.getName(): bterm for bterm in block.getBTerms()}
    for missing in sorted(set(ports) - set(terms)):
        faults.append(f"pin {missing} of the layout is missing")
    for extra in sorted(set(terms) - set(ports)):
        faults.append(f"pin {extra} is not in the layout")
    supply = 0
    for pin_name in sorted(set(terms) & set(ports)):
        term = terms[pin_name]
        expected = sorted((layer_name, (box.left, box.bottom, box.right, box.top)) for layer_name, box in pin_shapes(ports[pin_name]))
        found = sorted((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                       for mpin in term.getMPins() for box in mpin.getGeometry())
        if expected != found:
            faults.append(f"pin {pin_name} has {len(found)} shapes unlike its {len(expected)} in the layout")
        if term.getIoType() != ports[pin_name].getIoType() or term.getSigType() != ports[pin_name].getSigType():
            faults.append(f"pin {pin_name} has direction or use unlike the layout")
        if term.getSigType() in ("POWER", "GROUND"):
            supply += 1
    log(f"{len(terms)} pins read back against {len(ports)} in the layout, {supply} of them supplies")

    # Compare the antenna areas with the cells behind each pin
    areas = antenna_areas(platform)
    with_antenna = 0
    for pin_name in sorted(set(terms) & set(ports)):
        if ports[pin_name].getSigType() in ("POWER", "GROUND"):
            continue
        gate, diffusion = port_antenna(ports[pin_name], areas)
        term = terms[pin_name]
        found_gate = 0.0
        if term.hasDefaultAntennaModel():
            found_gate = sum(area for area, _ in term.getDefaultAntennaModel().getGateArea())
        found_diffusion = sum(area for area, _ in term.getDiffArea())
        if abs(found_gate - gate) > 1e-4 or abs(found_diffusion - diffusion) > 1e-4:
            faults.append(f"pin {pin_name} has antenna areas {found_gate:.4f} and {found_diffusion:.4f}, "
                          f"the layout {gate:.4f} and {diffusion:.4f}")
        if found_gate > 0 or found_diffusion > 0:
            with_antenna += 1
    log(f"{with_antenna} pins read back with the gate and diffusion areas of the layout")

    # Check the layers that must be covered whole
    die_box = kdb.Box(die.xMin(), die.yMin(), die.xMax(), die.yMax())
    covered = {}
    for box in master.getObstructions():
        layer = box.getTechLayer()
        if layer is None:
            continue
        covered.setdefault(layer.getName(), kdb.Region()).insert(kdb.Box(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for layer_name in FULL_LAYERS + PIN_CUT_LAYERS:
        if layer_name not in covered:
            faults.append(f"no obstruction on {layer_name}")
            continue
        uncovered = (kdb.Region(die_box) - covered[layer_name]).area() / 1e6
        pin_area = sum(box.getDX() * box.getDY() for term in master.getMTerms() for mpin in term.getMPins()
                       for box in mpin.getGeometry() if box.getTechLayer().getName() == layer_name) / 1e6
        log(f"{layer_name}: {uncovered:.1f} um2 left open around {pin_area:.1f} um2 of pins")
        if layer_name in FULL_LAYERS and uncovered > 0:
            faults.append(f"{layer_name} is not covered whole")
        if layer_name in PIN_CUT_LAYERS and uncovered > 10 * pin_area + 1:
            faults.append(f"{layer_name} leaves {uncovered:.1f} um2 open, more than its pins need")

    # Check the reserved tracks on met4
    layer, keep, half_width, centres = reserved_tracks(platform, die)
    srams = sram_outlines(block)
    if layer not in covered:
        fail(f"no obstruction on {layer}")
    covering = 0
    unexplained = []
    open_tracks = 0
    for centre in centres:
        track = kdb.Region(kdb.Box(centre - half_width, die.yMin(), centre + half_width, die.yMax()))
        on_track = covered[layer] & track
        if on_track.is_empty():
            open_tracks += 1
            continue
        covering += 1
        # An obstruction on a track stands only over an SRAM or where the layout has met4 within the keep-out
        band = kdb.Region(kdb.Box(centre - keep, die.yMin(), centre + keep, die.yMax()))
        cause = (met4 & band).extents() + srams
        for piece in (on_track - cause.sized(0, 1)).each():
            unexplained.append(f"obstruction {piece.bbox()} on the track at x {um(centre)} with no met4 of the layout beside it")
    log(f"{open_tracks} of {len(centres)} reserved tracks are open over the whole height, "
        f"{covering} are obstructed over an SRAM or where the layout has met4 within the keep-out")
    faults += unexplained
    for line in faults[:LISTED]:
        log(line)
    if faults:
        fail(f"{len(faults)} faults in {lef_path}")
    log(f"PASS: {lef_path} matches the layout, and no obstruction covers a reserved track outside the SRAMs "
        f"where the layout leaves it free")


def main():
    if len(sys.argv) != 6 or sys.argv[1] not in ("write", "check"):
        fail("usage: views_lef.py write|check PLATFORM DEF GDS LEF")
    action, platform, def_path, gds_path, lef_path = sys.argv[1:]
    try:
        if action == "write":
            # Keep the technology and design objects, which own the block
            tech, design, block, met4 = write(platform, def_path, gds_path, lef_path)
        else:
            log(f"reading {def_path}")
            tech, design, block = load(platform, def_path)
            met4 = layout_met4(gds_path, block.getName(), block.getDieArea())
        check(platform, block, met4, lef_path)
    except Exception as error:
        traceback.print_exc()
        fail(f"crashed: {type(error).__name__}: {error}")


if __name__ == "__main__":
    main()
