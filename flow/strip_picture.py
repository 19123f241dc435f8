"""Draw a routed GDS of the strip as a small picture, with the cells of every level and the macros outlined."""

import argparse
import fnmatch
import re
import sys

import klayout.db as db
import klayout.lay as lay

# layers by GDS number
# The register and macro layers are numbers that the layer map leaves free, and live only in memory.
DIE_AREA = (235, 0)
CELL_BOUNDARY = (100, 0)
REGISTER = (1001, 0)
MACRO_OUTLINE = (1000, 0)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.MULTILINE | re.DOTALL):
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.MULTILINE)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def add_layer(view, source, fill=None, frame=None, pattern=0, width=1):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{source[0]}/{source[1]}@1"
    if fill is not None:
        properties.fill_color = fill
    properties.frame_color = frame if frame is not None else (fill if fill is not None else 0)
    properties.dither_pattern = pattern
    properties.width = width
    properties.transparent = False
    view.insert_layer(view.end_layers(), properties)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF with the sizes of masters that have no layout")
    parser.add_argument("--blank", action="append", default=[], help="pattern of masters left out, such as fillers")
    parser.add_argument("--register", action="append", default=[], help="pattern of register masters, drawn apart")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"strip_picture: no cell {args.top} in {args.gds}")

    # fillers left out, so that the gaps between placed cells stay dark
    blanked = 0
    for cell in layout.each_cell():
        if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in args.blank):
            cell.clear()
            blanked += 1

    # registers in a colour of their own
    register = layout.layer(*REGISTER)
    boundary = layout.find_layer(*CELL_BOUNDARY)
    if boundary is None:
        sys.exit(f"strip_picture: no cell boundary layer {CELL_BOUNDARY[0]}/{CELL_BOUNDARY[1]} in {args.gds}")
    registers = 0
    for cell in layout.each_cell():
        if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in args.register):
            cell.shapes(register).insert(cell.shapes(boundary))
            registers += 1

    # macro outlines
    # Masters without layout are empty in the GDS, so their outline is drawn from the LEF size.
    sizes = lef_sizes(args.lef)
    outline = layout.layer(*MACRO_OUTLINE)
    macros = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or not cell.is_empty() or cell.parent_cells() == 0:
            continue
        if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in args.blank):
            continue
        if cell.name not in sizes:
            sys.exit(f"strip_picture: {cell.name} has no layout and no LEF size")
        width, height = sizes[cell.name]
        cell.shapes(outline).insert(db.DBox(0, 0, width, height))
        macros.append(cell.name)
    if not macros:
        sys.exit("strip_picture: no macro found to outline")
    print(f"strip_picture: {blanked} masters left out, {registers} register masters, macros outlined: {', '.join(sorted(macros))}")

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.show_layout(layout, False)
    view.active_cellview().cell = top
    view.clear_layers()
    add_layer(view, CELL_BOUNDARY, fill=0x4A90C8)
    add_layer(view, REGISTER, fill=0x4FA35A)
    add_layer(view, MACRO_OUTLINE, fill=0xE08A2E, frame=0xFFB050, pattern=5, width=2)
    add_layer(view, DIE_AREA, frame=0xD0D0D0, pattern=1, width=2)
    view.max_hier_levels = 20
    view.min_hier_levels = 0

    box = top.dbbox().enlarged(2.0, 2.0)
    height = round(args.width * box.height() / box.width())
    view.save_image_with_options(args.out, args.width, height, 0, 3, 0, box, False)
    print(f"strip_picture: wrote {args.out}, {args.width} x {height} px")


if __name__ == "__main__":
    main()
