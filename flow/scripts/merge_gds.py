# GDS merge
#
# Run with: klayout -zz -rd def_file=DEF -rd out=GDS -rd platform_dir=DIR -rd top=NAME -rd cell_files="GDS GDS"
#   -r flow/scripts/merge_gds.py

import os
import re
import sys

import pya

PIN_LAYERS = [67, 68, 69, 70, 71, 72]
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def log(text):
    print(f"merge_gds: {text}", flush=True)


def read_def(def_path, platform, lefs):
    technology = pya.Technology()
    technology.load(f"{platform}/sky130hd.lyt")
    options = technology.load_layout_options
    config = options.lefdef_config
    config.read_lef_with_def = False
    config.lef_files = lefs
    layout = pya.Layout()
    layout.read(def_path, options)
    return layout


def main():
    def_path = out_path = platform = top_name = cells = None
    try:
        def_path, out_path, platform, top_name, cells = (def_file, out, platform_dir, top, cell_files)  # noqa: F821
    except NameError:
        pass
    if def_path is None:
        sys.exit("merge_gds: give def, out, platform, top and cells with -rd")

    # Read the layout with the flow's LEF copies
    # The reader takes relative LEF paths from the DEF's folder, so every path is made absolute.
    platform = os.path.abspath(platform)
    def_path = os.path.abspath(def_path)
    lefs = [
        f"{platform}/lef/sky130_fd_sc_hd.tlef",
        f"{platform}/lef/sky130_fd_sc_hd_merged.lef",
        f"{platform}/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef",
        f"{platform}/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef",
    ]
    missing = [path for path in lefs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"merge_gds: missing LEF {missing[0]}")
    layout = read_def(def_path, platform, lefs)
    top_cell = layout.cell(top_name)
    if top_cell is None:
        sys.exit(f"merge_gds: no cell {top_name} in {def_path}")
    log(f"read {def_path}: {layout.cells()} cells")


    # Empty the LEF abstracts, keeping the vias that the DEF placed
    for cell in layout.each_cell():
        if cell.cell_index() == top_cell.cell_index() or cell.name.startswith("VIA_"):
            continue
        cell.clear()

    # Take each cell's layout from the kit's GDS
    for path in cells.split():
        layout.read(path)
        log(f"merged {path}")

    # Copy SRAM pin shapes to drawing
    # The SRAM layouts draw some pins on the pin datatype alone, and the top's wires would then stop short
    # of metal, so each pin shape is copied to the drawing datatype.
    copied = 0
    for cell in layout.each_cell():
        if not re.match(r"sky130_sram_", cell.name):
            continue
        for number in PIN_LAYERS:
            pin = layout.find_layer(number, PIN_DATATYPE)
            if pin is None:
                continue
            drawing = layout.layer(number, DRAWING_DATATYPE)
            for sub in [cell] + [layout.cell(index) for index in cell.called_cells()]:
                shapes = sub.shapes(pin)
                for shape in shapes.each():
                    if shape.is_box() or shape.is_polygon() or shape.is_path():
                        sub.shapes(drawing).insert(shape)
                        copied += 1
    log(f"copied {copied} SRAM pin shapes to datatype {DRAWING_DATATYPE}")

    # Fail on any used cell without a layout
    result = pya.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(top_name)
    result_top.copy_tree(top_cell)
    empty = []
    for cell in result.each_cell():
        if cell.cell_index() != result_top.cell_index() and cell.is_empty() and not cell.name.startswith("VIA_"):
            empty.append(cell.name)
    if empty:
        sys.exit(f"merge_gds: {len(empty)} cells have no layout, e.g. {', '.join(sorted(empty)[:5])}")

    options = pya.SaveLayoutOptions()
    options.format = "GDS2"
    result.write(out_path, options)
    log(f"wrote {out_path}: {result.cells()} cells")


main()
