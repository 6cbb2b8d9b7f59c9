# Liberty views of the block
#
# Run with: python3 flow/scripts/views_lib.py TEMPLATE.lib ARCS.tsv LATE.lib EARLY.lib

import os
import re
import sys

TEMPLATE_NAME = "port_load"
TIMING_TYPES = {"setup": "setup_rising", "hold": "hold_rising", "recovery": "recovery_rising", "removal": "removal_rising"}
CAVEAT = ("Paths through the SRAM macros use the kit's typical-only SRAM timing at every corner, derated by 10%.")


def log(text):
    print(f"[views_lib] {text}", flush=True)


def fail(text):
    print(f"[views_lib] FAIL: {text}", flush=True)
    sys.exit(1)


def read_template(path):
    """Return the library header, the cell's area and its pins as {name: (direction, capacitance, is_clock)}."""
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    with open(path) as handle:
        text = handle.read()
    cell = re.search(r'^\s*cell\s*\("?(\w+)"?\)\s*\{', text, re.M)
    if not cell:
        fail(f"{path} has no cell")
    header = re.sub(r"\n\s*lu_table_template\([^)]*\)\s*\{[^}]*\}", "", text[:cell.start()]).rstrip()
    area = re.search(r"^\s*area\s*:\s*([\d.]+)", text[cell.start():], re.M)
    if not area:
        fail(f"{path} gives no area")
    pins = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*(\w+)\s*;\s*(clock\s*:\s*true\s*;\s*)?'
                             r'capacitance\s*:\s*([\d.]+)\s*;', text):
        pins[match.group(1)] = (match.group(2), float(match.group(4)), bool(match.group(3)))
    if not pins:
        fail(f"{path} has no pins")
    return header, float(area.group(1)), pins


def read_arcs(path):
    """Collect the checks, clock-to-output figures and clock tree paths that the timing session wrote."""
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    checks = {}
    raw = {}
    trees = {}
    worst = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "check" and len(fields) == 8:
                _, pin, clock, side, edge, role, value, _ = fields
                timing_type = next((name for word, name in TIMING_TYPES.items() if word in role), None)
                if timing_type is None:
                    fail(f"{path}:{number}: check role {role} has no Liberty timing type")
                key = (pin, clock, timing_type)
                slot = checks.setdefault(key, {})
                slot[edge] = max(float(value), slot.get(edge, float("-inf")))
            elif kind == "output" and len(fields) == 9:
                _, pin, clock, calculator, side, edge, load, delay, slew = fields
                table = raw.setdefault((pin, clock, side), {}).setdefault(edge, {}).setdefault(calculator, {})
                load = round(float(load), 6)
                pick = max if side == "max" else min
                table[load] = pick(table.get(load, (float(delay), float(slew))), (float(delay), float(slew)))
            elif kind == "tree" and len(fields) == 5:
                _, pin, side, edge, value = fields
                trees[(pin, side, edge)] = float(value)
            elif kind == "worst" and len(fields) == 3:
                worst[fields[1]] = float(fields[2])
            elif kind == "clock" and len(fields) == 3:
                continue
            else:
                fail(f"{path}:{number}: unparsed line {line.strip()}")
    # Anchor each table at the default calculator's figure for the constraints' load
    outputs = {}
    for key, edges in raw.items():
        for edge, calculators in edges.items():
            if set(calculators) != {"default", "arnoldi"} or len(calculators["default"]) != 1:
                fail(f"{key[0]} from {key[1]}: {edge} figures need one default and a set of Arnoldi loads")
            (anchor, (delay, slew)), = calculators["default"].items()
            followed = calculators["arnoldi"]
            if anchor not in followed:
                fail(f"{key[0]}: the constraints' load {anchor} pF is not among the table's loads")
            base_delay, base_slew = followed[anchor]
            outputs.setdefault(key, {})[edge] = {
                load: (delay + value - base_delay, max(slew + ramp - base_slew, 0.0)) for load, (value, ramp) in followed.items()}
    return checks, outputs, trees, worst


def number(value):
    return f"{value:.5f}"


def scalar_group(lines, name, value):
    lines += [f"        {name}(scalar) {{", f'          values("{number(value)}");', "        }"]


def table_group(lines, name, loads, values):
    lines += [f"        {name}({TEMPLATE_NAME}) {{",
              f'          index_1("{", ".join(number(load) for load in loads)}");',
              f'          values("{", ".join(number(value) for value in values)}");', "        }"]


def pin_lines(name, pin, checks, outputs, trees, side, loads):
    direction, capacitance, is_clock = pin
    lines = [f'    pin("{name}") {{', f"      direction : {direction};"]
    if is_clock:
        lines.append("      clock : true;")
    # Tables count the load outside the block, so an output adds no capacitance of its own
    lines.append(f"      capacitance : {number(capacitance if direction == 'input' else 0.0)};")
    arcs = 0

    # Clock insertion delay
    for tree_side, timing_type in (("min", "min_clock_tree_path"), ("max", "max_clock_tree_path")):
        if (name, tree_side, "rise") in trees:
            lines += ["      timing() {", "        timing_sense : positive_unate;", f"        timing_type : {timing_type};"]
            for edge in ("rise", "fall"):
                scalar_group(lines, f"cell_{edge}", trees[(name, tree_side, edge)])
            lines.append("      }")
            arcs += 1

    # Setup, hold, recovery and removal checks
    for (pin_name, clock, timing_type), edges in sorted(checks.items()):
        if pin_name != name:
            continue
        lines += ["      timing() {", f'        related_pin : "{clock}";', f"        timing_type : {timing_type};"]
        for edge in ("rise", "fall"):
            if edge in edges:
                scalar_group(lines, f"{edge}_constraint", edges[edge])
        lines.append("      }")
        arcs += 1

    # Clock to output
    for (pin_name, clock, table_side), edges in sorted(outputs.items()):
        if pin_name != name or table_side != side:
            continue
        lines += ["      timing() {", f'        related_pin : "{clock}";', "        timing_type : rising_edge;"]
        for edge in ("rise", "fall"):
            if edge not in edges:
                continue
            table = edges[edge]
            missing = [load for load in loads if load not in table]
            if missing:
                fail(f"{name} from {clock} has no {edge} figure at {missing[0]} pF")
            table_group(lines, f"cell_{edge}", loads, [table[load][0] for load in loads])
            table_group(lines, f"{edge}_transition", loads, [table[load][1] for load in loads])
        lines.append("      }")
        arcs += 1
    lines.append("    }")
    return lines, arcs


def write_library(path, library, header, area, pins, checks, outputs, trees, side, corner):
    loads = sorted({load for edges in outputs.values() for table in edges.values() for load in table})
    header = re.sub(r"^library\s*\([^)]*\)", f"library ({library})", header, count=1)
    side_text = "late (maximum)" if side == "max" else "early (minimum)"
    comment = (f"Generated by flow/views.tcl and flow/scripts/views_lib.py from the routed layout and the sign-off "
               f"extraction at {corner}. Clock-to-output arcs are the {side_text} arrivals. {CAVEAT}")
    header = re.sub(r'comment\s*:\s*"[^"]*"', f'comment : "{comment}"', header, count=1)
    lines = [header, "", f"  lu_table_template({TEMPLATE_NAME}) {{", "    variable_1 : total_output_net_capacitance;",
             f'    index_1("{", ".join(number(load) for load in loads)}");', "  }", "",
             '  cell ("shamal_pcc") {', f"    area : {area:.3f};", "    is_macro_cell : true;"]
    buses = {}
    for name in pins:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            buses.setdefault(match.group(1), []).append((int(match.group(2)), name))
    arcs = 0
    for name in sorted(pin for pin in pins if not re.match(r"^.*\[\d+\]$", pin)):
        body, count = pin_lines(name, pins[name], checks, outputs, trees, side, loads)
        lines += body
        arcs += count
    for bus, members in sorted(buses.items()):
        direction = pins[members[0][1]][0]
        lines += [f'    bus("{bus}") {{', f"      bus_type : {bus};", f"      direction : {direction};"]
        for _, name in sorted(members, reverse=True):
            body, count = pin_lines(name, pins[name], checks, outputs, trees, side, loads)
            lines += ["  " + line for line in body]
            arcs += count
        lines.append("    }")
    lines += ["  }", "}", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    log(f"wrote {path}: {len(pins)} pins, {arcs} timing groups")


def main():
    if len(sys.argv) != 5:
        fail("usage: views_lib.py TEMPLATE.lib ARCS.tsv LATE.lib EARLY.lib")
    template, arcs_path, late_path, early_path = sys.argv[1:]
    header, area, pins = read_template(template)
    checks, outputs, trees, worst = read_arcs(arcs_path)
    corner = re.sub(r"^arcs_(.*)\.tsv$", r"\1", os.path.basename(arcs_path))
    log(f"{corner}: {len(checks)} input checks, {len(outputs)} clock-to-output tables, worst slack "
        f"{worst.get('max', float('nan')):.3f} ns setup and {worst.get('min', float('nan')):.3f} ns hold in the session")

    # Check that every arc belongs to a pin of the template
    names = {key[0] for key in checks} | {key[0] for key in outputs} | {key[0] for key in trees}
    unknown = sorted(names - set(pins))
    if unknown:
        fail(f"arcs for pins that the template lacks: {' '.join(unknown[:5])}")
    if not trees:
        fail("no clock insertion delay in the arcs")
    if not checks or not outputs:
        fail("no input checks or no clock-to-output figures in the arcs")
    bare = sorted(name for name, pin in pins.items() if pin[0] == "output" and not any(key[0] == name for key in outputs))
    if bare:
        log(f"{len(bare)} outputs have no clock-to-output arc in this mode: {' '.join(bare[:8])}")
    free = sorted(name for name, pin in pins.items() if pin[0] == "input" and not pin[2]
                  and not any(key[0] == name for key in checks))
    if free:
        log(f"{len(free)} inputs have no check in this mode: {' '.join(free[:8])}")

    # Write the late and the early view
    library = os.path.splitext(os.path.basename(late_path))[0]
    write_library(late_path, library, header, area, pins, checks, outputs, trees, "max", corner)
    write_library(early_path, library + "_early", header, area, pins, checks, outputs, trees, "min", corner)


if __name__ == "__main__":
    main()
