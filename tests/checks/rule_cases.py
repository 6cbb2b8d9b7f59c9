# Hand-made DEF cases for the rule report

import os
import re

PLATFORM = os.path.join(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))), "build", "flow", "platform")
CELLS = "sky130_fd_sc_hd__"
ROW_HEIGHT = 2720
SITE = 460
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"
SRAM_ORIGIN = (60260, 40800)


def pin_centre(master, pin):
    """Centre of the first li1 rectangle of a cell pin, in database units from the cell's origin."""
    with open(os.path.join(PLATFORM, "lef", "sky130_fd_sc_hd_merged.lef")) as handle:
        text = handle.read()
    body = re.search(rf"^MACRO {CELLS}{master}\n(.*?)^END {CELLS}{master}", text, re.M | re.S).group(1)
    pin_body = re.search(rf"^\s*PIN {pin}\n(.*?)^\s*END {pin}", body, re.M | re.S).group(1)
    x0, y0, x1, y1 = (float(value) for value in re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", pin_body).groups())
    return round((x0 + x1) / 2 * 1000), round((y0 + y1) / 2 * 1000)


def stack(layer_from, x, y):
    """Via stack from a routing layer down to li1 at one point."""
    vias = {"met3": ["M2M3_PR", "M1M2_PR", "L1M1_PR"], "met2": ["M1M2_PR", "L1M1_PR"]}
    layers = {"M2M3_PR": "met2", "M1M2_PR": "met1", "L1M1_PR": "li1"}
    text = []
    layer = layer_from
    for via in vias[layer_from]:
        text.append(f"      NEW {layer} ( {x} {y} ) {via}")
        layer = layers[via]
    return text


def make_case(path, trunk_layer="met3", padding_neighbour="fill_1", data_x=2300, data_tail=False, sram=None, sram_wire_x=None):
    """Write a small routed DEF: a two-level clock tree, a padded scan flop, a met4 data wire and, if asked, an SRAM."""
    place = {
        "root": ("clkbuf_4", 4600, 2720),
        "branch": ("clkbuf_4", 27600, 2720),
        "flop0": ("dfxtp_1", 4600, 8160),
        "flop1": ("dfxtp_1", 27600, 8160),
        "scan": ("sdfxtp_1", 13800, 13600),
        "west": ("fill_1", 13800 - SITE, 13600),
        "east": (padding_neighbour, 13800 + 9660, 13600),
    }

    def at(name, pin):
        master, x, y = place[name]
        dx, dy = pin_centre(master, pin)
        return x + dx, y + dy

    lines = [
        "VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN rules_case ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        "DIEAREA ( 0 0 ) ( 600000 560000 ) ;" if sram else "DIEAREA ( 0 0 ) ( 46000 27200 ) ;",
    ]
    for row in range(10):
        orient = "FS" if row % 2 else "N"
        lines.append(f"ROW row_{row} unithd 0 {row * ROW_HEIGHT} {orient} DO 100 BY 1 STEP {SITE} 0 ;")
    lines.append(f"COMPONENTS {len(place) + (1 if sram else 0)} ;")
    for name, (master, x, y) in place.items():
        orient = "FS" if (y // ROW_HEIGHT) % 2 else "N"
        lines.append(f"- {name} {CELLS}{master} + PLACED ( {x} {y} ) {orient} ;")
    if sram:
        lines.append(f"- sram {SRAM} + FIXED ( {SRAM_ORIGIN[0]} {SRAM_ORIGIN[1]} ) {sram} ;")
    lines.append("END COMPONENTS")
    lines += ["PINS 1 ;", "- clk + NET clk + DIRECTION INPUT + USE CLOCK",
              "  + PORT + LAYER met3 ( -300 -150 ) ( 300 150 ) + PLACED ( 300 3760 ) N ;", "END PINS"]

    # Port to root, and root to branch: nets above the leaf level
    root_a = at("root", "A")
    root_x = at("root", "X")
    branch_a = at("branch", "A")
    branch_x = at("branch", "X")
    flop0 = at("flop0", "CLK")
    flop1 = at("flop1", "CLK")
    lines += ["NETS 4 ;", "- clk ( PIN clk ) ( root A ) + USE CLOCK",
              f"  + ROUTED met3 ( 300 {root_a[1]} ) ( {root_a[0]} * )"]
    lines += stack("met3", *root_a)
    lines[-1] += " ;"
    lines += ["- clk_trunk ( root X ) ( branch A ) + USE CLOCK",
              f"  + ROUTED {trunk_layer} ( {root_x[0]} {root_x[1]} ) ( {branch_a[0]} * ) ( * {branch_a[1]} )"]
    lines += stack(trunk_layer, *root_x) + stack(trunk_layer, *branch_a)
    lines[-1] += " ;"

    # Branch to the flops: a leaf net, which may use met1 and met2
    lines += ["- clk_leaf ( branch X ) ( flop0 CLK ) ( flop1 CLK ) + USE CLOCK",
              f"  + ROUTED met2 ( {branch_x[0]} {branch_x[1]} ) ( * {flop1[1]} ) ( {flop1[0]} * )",
              f"      NEW met2 ( {branch_x[0]} {flop0[1]} ) ( {flop0[0]} * )"]
    lines += stack("met2", *branch_x) + stack("met2", *flop0) + stack("met2", *flop1)
    lines[-1] += " ;"

    # A met4 data wire, beside or on a reserved track
    lines += ["- data ( flop0 Q ) ( flop1 D )",
              f"  + ROUTED met4 ( {data_x} 16000 ) ( {data_x} 24000 )"]
    if data_tail:
        # Add a second met4 segment between reserved tracks, so that the net's last shape is clear
        lines.append(f"      NEW met4 ( {data_x + 1840} 16000 ) ( {data_x + 1840} 20000 )")
    if sram_wire_x is not None:
        # Add a met4 segment over the SRAM
        lines.append(f"      NEW met4 ( {sram_wire_x} 100000 ) ( {sram_wire_x} 200000 )")
    lines[-1] += " ;"
    lines.append("END NETS")

    # A met4 supply strap between reserved tracks
    lines += ["SPECIALNETS 1 ;", "- VPWR + USE POWER",
              "  + ROUTED met4 1600 + SHAPE STRIPE ( 20540 0 ) ( 20540 27200 ) ;", "END SPECIALNETS", "END DESIGN", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return path


def pending_list(path, blocked, tracks, free):
    """Write a pending list whose row covers rule 3 over the SRAM outlines with the given figures."""
    with open(path, "w") as handle:
        handle.write(f"rule3-sram-outlines  {blocked} of {tracks} reserved tracks blocked inside the SRAM outlines, "
                     f"{free} free over the whole height; the kit's SRAM layouts draw met4 there (design review finding DR-18)\n")
    return path


def platform_without_met4(platform, out):
    """Copy the platform with the SRAM abstract's met4 moved to met3, links for the rest."""
    os.makedirs(os.path.join(out, "lef"))
    for name in os.listdir(platform):
        if name != "lef":
            os.symlink(os.path.join(platform, name), os.path.join(out, name))
    for name in os.listdir(os.path.join(platform, "lef")):
        source = os.path.join(platform, "lef", name)
        if name != f"{SRAM}.lef":
            os.symlink(source, os.path.join(out, "lef", name))
            continue
        with open(source) as handle:
            text = handle.read()
        moved = re.sub(r"LAYER\s+met4\s*;", "LAYER met3 ;", text)
        assert moved != text
        with open(os.path.join(out, "lef", name), "w") as handle:
            handle.write(moved)
    return out
