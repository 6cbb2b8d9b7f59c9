# Hand-made DEF cases for the spare cell check

import os
import re

CELLS = "sky130_fd_sc_hd__"
ROW_HEIGHT = 2720
GROUP_PITCH = (60000, 16320)
COLUMNS = 12


def signal_pins(platform, master):
    """Input and output signal pins of a cell, from the platform's merged LEF."""
    with open(os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef")) as handle:
        text = handle.read()
    body = re.search(rf"^MACRO {master}\n(.*?)^END {master}", text, re.M | re.S).group(1)
    inputs, outputs = [], []
    for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.M | re.S):
        if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2)).group(1)
        (inputs if direction == "INPUT" else outputs).append(pin.group(1))
    return inputs, outputs


def make_case(path, platform, settings, drop=None, untie=None, open_input=None, load=None):
    """Write a placed DEF with every spare group that the settings ask for, tied as the flow ties them.

    drop leaves out one spare, untie puts one input pin on a net driven by another cell, open_input leaves
    one input pin unconnected, and load puts one output pin on a net with a flop's data pin.
    """
    prefix, groups, tie, cells = settings
    components = [("logic_driver", f"{CELLS}inv_1", 0, 0), ("logic_flop", f"{CELLS}dfxtp_1", 4600, 0)]
    nets = {"data_in": ["( PIN data_in )", "( logic_driver A )"], "logic_out": ["( logic_driver Y )"],
            "clk": ["( PIN clk )", "( logic_flop CLK )"]}
    for group in range(groups):
        head = f"{prefix}{group}_"
        x0 = (group % COLUMNS) * GROUP_PITCH[0]
        y0 = ROW_HEIGHT * 2 + (group // COLUMNS) * GROUP_PITCH[1]
        low = [f"( {head}tie LO )"]
        components.append((f"{head}tie", tie, x0, y0))
        for index, (kind, master) in enumerate(cells):
            name = f"{head}{kind}"
            if name == drop:
                continue
            components.append((name, master, x0 + (index % 4) * 12880, y0 + (1 + index // 4) * ROW_HEIGHT))
            inputs, outputs = signal_pins(platform, master)
            for pin in inputs:
                if (name, pin) == untie:
                    nets["logic_out"].append(f"( {name} {pin} )")
                elif (name, pin) != open_input:
                    low.append(f"( {name} {pin} )")
            for pin in outputs:
                if (name, pin) == load:
                    nets[f"{name}_used"] = [f"( {name} {pin} )", "( logic_flop D )"]
        nets[f"{head}low"] = low
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN spare_case ;",
             "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( {COLUMNS * GROUP_PITCH[0]} {ROW_HEIGHT * 4 + (groups // COLUMNS + 1) * GROUP_PITCH[1]} ) ;",
             f"COMPONENTS {len(components)} ;"]
    for name, master, x, y in components:
        orient = "FS" if (y // ROW_HEIGHT) % 2 else "N"
        lines.append(f"- {name} {master} + PLACED ( {x} {y} ) {orient} ;")
    lines += ["END COMPONENTS", "PINS 2 ;",
              "- data_in + NET data_in + DIRECTION INPUT + USE SIGNAL",
              "  + PORT + LAYER met3 ( -300 -150 ) ( 300 150 ) + PLACED ( 300 1360 ) N ;",
              "- clk + NET clk + DIRECTION INPUT + USE CLOCK",
              "  + PORT + LAYER met3 ( -300 -150 ) ( 300 150 ) + PLACED ( 300 4080 ) N ;",
              "END PINS", f"NETS {len(nets)} ;"]
    for name, pins in nets.items():
        lines.append(f"- {name} {' '.join(pins)} ;")
    lines += ["END NETS", "END DESIGN", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return path
