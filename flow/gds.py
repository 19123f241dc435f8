"""Stream a routed DEF to GDS with the platform's layer map and merge the cells' layouts into it."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--gds", action="append", default=[], help="cell layouts, the kit's first, then blocks")
    parser.add_argument("--empty", default="fake", help="prefix of masters that have no layout and stay empty")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # DEF with the platform's layer map
    # The technology file names its LEF by a path relative to the DEF, so every LEF is given here in full.
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.def_file}")

    # Empty every master that the LEFs drew, so that only the cells' own layouts fill them.
    macros = set()
    for path in args.lef:
        with open(path) as lef:
            macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))
    for cell in layout.each_cell():
        if cell.name in macros:
            cell.clear()
            cell.ghost_cell = True

    # cell layouts
    # Ghost cells take the first layout that holds them, and a cell already drawn is never drawn
    # again, because a block's GDS carries copies of the kit's cells.
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in args.gds:
        layout.read(path, merge)

    missing = []
    for cell in layout.each_cell():
        if cell.is_ghost_cell():
            cell.ghost_cell = False
            if not cell.name.startswith(args.empty):
                missing.append(cell.name)
    if missing:
        sys.exit(f"gds: no layout for {len(missing)} masters: {', '.join(sorted(missing)[:10])}")
    empty = sorted(cell.name for cell in layout.each_cell() if cell.name.startswith(args.empty))
    print(f"gds: {len(empty)} masters without layout left empty: {', '.join(empty)}")

    # Drop cells that nothing places, such as kit cells that came in with a block.
    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0 and cell.is_top():
            cell.prune_cell()

    # no time stamps, so that the same layout always streams to the same bytes
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.out, options)
    print(f"gds: wrote {args.out} with {layout.cells()} cells")


if __name__ == "__main__":
    main()
