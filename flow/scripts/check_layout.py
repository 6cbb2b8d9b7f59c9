"""Placed design against the floorplan and scan targets"""

import json
import os
import re
import sys

from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_tracks import near_reserved  # noqa: E402

UTILIZATION = (50.0, 60.0)
HALO_UM = 6.0
CHAINS = 8
SIDES = [
    (r"^s_axis_ref_", "west"),
    (r"^(s_axis_comp_|m_axis_clean_)", "east"),
    (r"^(s_axil_|irq$|scan_|core_clk$|axil_clk$|core_rst_n$|axil_rst_n$)", "south"),
]
RESET_PORTS = {"core_rst_n", "axil_rst_n"}
# Spare flops keep their inputs tied until a metal change uses them, so they belong to no scan chain.
SPARE_PREFIX = "spare_"
MODES = ["constraints/shamal_pcc.sdc", "constraints/shamal_pcc_shift.sdc"]
faults = []


def fault(text):
    faults.append(text)
    print(f"[layout] FAULT: {text}", flush=True)


def note(text):
    print(f"[layout] {text}", flush=True)


def edge_of(box, die):
    """The die edge that a pin shape touches."""
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMin() <= die.yMin():
        return "south"
    if box.yMax() >= die.yMax():
        return "north"
    return "inside"


def check_settings(platform, rules):
    with open(os.path.join(platform, "rules", "clock_layers.tcl")) as handle:
        text = handle.read()
    if "-signal met1-met4" not in text or "-clock met3-met4" not in text:
        fault("routing layers are not signals met1-met4 and clocks met3-met4")
    with open("signoff/shamal_pcc.limits.toml") as handle:
        if 'top_layer = "met4"' not in handle.read():
            fault("the limits' top routing layer is not met4")
    if rules["reserved_track"]["pitch"] != round(4 * 0.92, 4):
        fault("reserved tracks are not every fourth met4 track")
    note("routing layers: signals met1-met4, clocks met3-met4, every fourth met4 track reserved")


def check_floorplan(block, rules):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]

    # Utilization without padding
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts
                    if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith("sky130_fd_sc_hd__fill"))
    macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros)
    utilization = 100.0 * (cell_area + macro_area) / (core.dx() * core.dy())
    note(f"utilization {utilization:.1f}% (cells {cell_area / dbu / dbu:.0f} um2, macros {macro_area / dbu / dbu:.0f} um2)")
    if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        fault(f"utilization {utilization:.1f}% outside {UTILIZATION[0]}-{UTILIZATION[1]}%")

    # Legal macros
    if len(macros) != 11:
        fault(f"{len(macros)} macros, not 11")
    for inst in macros:
        box = inst.getBBox()
        name = inst.getName()
        if inst.getOrient() not in ("R90", "R270"):
            fault(f"macro {name} is {inst.getOrient()}, not turned")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "FIXED", "COVER"):
            fault(f"macro {name} is not fixed")
        if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
            fault(f"macro {name} leaves the core")
        if box.xMin() % 5 or box.yMin() % 5:
            fault(f"macro {name} is off the manufacturing grid")
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() in ("POWER", "GROUND"):
                if iterm.getNet() is None or not iterm.getNet().isSpecial():
                    fault(f"supply pin {name}/{mterm.getName()} is unconnected")
                continue
            if any(b.getTechLayer().getName() == "met4" for p in mterm.getMPins() for b in p.getGeometry()):
                pin = iterm.getBBox()
                if near_reserved(pin.xMin(), pin.xMax(), rules["reserved_track"], dbu):
                    fault(f"pin {name}/{mterm.getName()} lies on a reserved met4 track")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a, b = first.getBBox(), second.getBBox()
            if min(a.xMax(), b.xMax()) > max(a.xMin(), b.xMin()) and min(a.yMax(), b.yMax()) > max(a.yMin(), b.yMin()):
                fault(f"macros {first.getName()} and {second.getName()} overlap")

    # Keep-outs around the macros
    halo = round(HALO_UM * dbu)
    blocked = 0
    for inst in insts:
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith("sky130_fd_sc_hd__tap"):
            continue
        box = inst.getBBox()
        for macro in macros:
            keep = macro.getBBox()
            if box.xMax() > keep.xMin() - halo and box.xMin() < keep.xMax() + halo and \
               box.yMax() > keep.yMin() - halo and box.yMin() < keep.yMax() + halo:
                blocked += 1
                break
    if blocked:
        fault(f"{blocked} cells inside a macro keep-out of {HALO_UM} um")

    # Supplies of the cells
    open_supplies = 0
    for inst in insts:
        for iterm in inst.getITerms():
            if iterm.getMTerm().getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
                open_supplies += 1
    if open_supplies:
        fault(f"{open_supplies} supply pins of cells are unconnected")

    # Pin sides
    middle = (core.xMin() + core.xMax()) / 2
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        wanted = next((side for pattern, side in SIDES if re.search(pattern, name)), None)
        box = bterm.getBBox()
        side = edge_of(box, die)
        if wanted is None:
            fault(f"port {name} has no side in the floorplan")
        elif side != wanted:
            fault(f"port {name} is on the {side} edge, not {wanted}")
        if name in ("core_clk", "axil_clk") and abs((box.xMin() + box.xMax()) / 2 - middle) > 60 * dbu:
            fault(f"clock port {name} is not at the middle of the south edge")
    note(f"{len(macros)} macros, {len(list(block.getBTerms()))} ports checked")


def scan_loads(net, depth=0):
    """Input pins that a net reaches directly or through buffers and inverter pairs added by repair."""
    loads = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        master = iterm.getInst().getMaster().getName()
        if depth < 8 and re.match(r"sky130_fd_sc_hd__(buf|bufbuf|bufinv|clkbuf|dlygate[0-9a-z]*|dlymetal[0-9a-z]*|inv|clkinv)_", master):
            out = next((it for it in iterm.getInst().getITerms() if it.isOutputSignal()), None)
            if out is not None and out.getNet() is not None:
                loads.extend(scan_loads(out.getNet(), depth + 1))
            continue
        loads.append(iterm)
    return loads


def check_chains(block, chain_report):
    flops = {inst.getName(): inst for inst in block.getInsts() if re.match(r"sky130_fd_sc_hd__s(e)?df", inst.getMaster().getName())
             and not inst.getName().startswith(SPARE_PREFIX)}
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"sky130_fd_sc_hd__e?df", inst.getMaster().getName())]
    if plain:
        fault(f"{len(plain)} flops have no scan twin, such as {plain[0]}")
    seen = set()
    lengths = []
    for k in range(CHAINS):
        port = block.findBTerm(f"scan_in[{k}]")
        net = port.getNet() if port else None
        count = 0
        changes = 0
        clock = None
        while net is not None:
            loads = scan_loads(net)
            step = next((it for it in loads if it.getMTerm().getName() == "SCD"), None)
            if step is None:
                step = next((it for it in loads if it.getInst().getMaster().getName().startswith("sky130_fd_sc_hd__dlxtn")), None)
            if step is None:
                gate = next((it for it in loads if it.getInst().getName() == f"scan_out_gate_{k}"), None)
                out = gate.getInst().findITerm("X").getNet() if gate else None
                # Step through the port buffer that placement puts behind the gate
                while out is not None and not out.getBTerms():
                    buffers = [it for it in out.getITerms() if it.isInputSignal() and "__buf_" in it.getInst().getMaster().getName()]
                    out = buffers[0].getInst().findITerm("X").getNet() if len(buffers) == 1 else None
                if out is None or not any(b.getName() == f"scan_out[{k}]" for b in out.getBTerms()):
                    fault(f"chain {k} does not reach scan_out[{k}] through its gate")
                break
            inst = step.getInst()
            if inst.getMaster().getName().startswith("sky130_fd_sc_hd__dlxtn"):
                changes += 1
                net = inst.findITerm("Q").getNet()
                continue
            if inst.getName().startswith(SPARE_PREFIX):
                fault(f"chain {k} runs through the spare flop {inst.getName()}")
            if inst.getName() in seen:
                fault(f"chain {k} loops at {inst.getName()}")
                break
            seen.add(inst.getName())
            count += 1
            net = inst.findITerm("Q").getNet()
        lengths.append(count)
        if changes > 1:
            fault(f"chain {k} changes clock domain {changes} times")
        note(f"chain {k}: {count} flops, {changes} lockup latches")
    unchained = len(flops) - len(seen)
    if unchained:
        fault(f"{unchained} scan flops are on no chain")
    if lengths and max(lengths) - min(lengths) > max(2, max(lengths) // 100):
        fault(f"chain lengths {min(lengths)} to {max(lengths)} are not near-equal")
    with open(chain_report) as handle:
        rows = [line.split() for line in handle if line[0].isdigit()]
    if [int(row[1]) for row in rows] != lengths:
        fault("chain lengths differ from the stitching report")
    for row in rows:
        if re.search(r"sync[^/]*[./]stage\[?0\]?", row[4]):
            fault(f"chain {row[0]} ends on a synchroniser's first stage {row[4]}")


def check_constraints(design):
    for sdc in MODES:
        text = open(sdc).read() + open("constraints/interfaces.sdc").read()
        design.evalTclString(f"read_sdc {sdc}")
        unconstrained = design.evalTclString(
            "sta::with_output_to_variable report {check_setup -verbose -unconstrained_endpoints}; set report")
        covered = 0
        for line in unconstrained.splitlines():
            pin = line.strip()
            if not pin or " " in pin:
                continue
            starts = design.evalTclString(
                f"join [lsort -unique [lmap p [get_fanin -to [get_pins {{{pin}}}] -startpoints_only] {{get_full_name $p}}]]")
            if set(starts.split()) - RESET_PORTS:
                fault(f"{sdc}: unconstrained endpoint {pin}, from {starts.strip()[:300]}")
            else:
                covered += 1
        for kind, braced, bare in re.findall(r"get_(ports|pins|cells|lib_cells|nets) (?:-quiet )?(?:\{([^}]*)\}|([^\s\]]+))", text):
            pattern = braced or bare
            if "$" in pattern:
                continue
            found = design.evalTclString(f"llength [get_{kind} -quiet {{{pattern}}}]")
            if found.strip() == "0":
                fault(f"{sdc}: get_{kind} {{{pattern}}} matches nothing")
        note(f"{sdc}: constraints read; {covered} endpoints fed only by reset ports, which set_max_delay bounds")


def main():
    if len(sys.argv) != 4:
        print("usage: check_layout.py PLATFORM DEF CHAIN_REPORT")
        sys.exit(1)
    platform, def_path, chain_report = sys.argv[1:]
    for path in (def_path, chain_report, os.path.join(platform, "rules.json")):
        if not os.path.isfile(path):
            print(f"[layout] FAIL: missing {path}")
            sys.exit(1)
    with open(os.path.join(platform, "rules.json")) as handle:
        rules = json.load(handle)
    tech = Tech()
    design = Design(tech)
    for lef in ("sky130_fd_sc_hd.tlef", "sky130_fd_sc_hd_merged.lef",
                "sky130_sram_1kbyte_1rw1r_32x256_8.lef", "sky130_sram_2kbyte_1rw1r_32x512_8.lef"):
        design.evalTclString(f"read_lef {platform}/lef/{lef}")
    for lib in ("sky130_fd_sc_hd__ss_100C_1v60.lib", "sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib",
                "sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"):
        design.evalTclString(f"read_liberty {platform}/lib/{lib}")
    design.evalTclString(f"read_def {def_path}")
    block = design.getBlock()

    note("settings")
    check_settings(platform, rules)
    note("floorplan")
    check_floorplan(block, rules)
    note("scan chains")
    check_chains(block, chain_report)
    note("supply grid")
    for net in ("VDD", "VSS"):
        answer = design.evalTclString(f"catch {{check_power_grid -net {net}}} message; set message")
        if "PSM-00" in answer or "unconnected" in answer.lower() or "error" in answer.lower():
            fault(f"supply grid {net}: {answer.strip()[:300]}")
    note("constraints")
    check_constraints(design)

    if faults:
        print(f"[layout] FAIL: {len(faults)} faults", flush=True)
        sys.exit(1)
    print("[layout] PASS", flush=True)


if __name__ == "__main__":
    main()
