"""Compare a revision's GDS with the base's, layer by layer, and list the layers whose masks change."""

import argparse
import re
import sys

import klayout.db as db


def layer_names(lyp):
    names = {}
    with open(lyp) as text:
        for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+/\d+)@1</source>", text.read()):
            names[source] = " ".join(name.split()[3:]) or source
    return names


def placements(cell, vias):
    """Cell placements, or with vias set the via placements, which the DEF reader makes cells of."""
    found = []
    for instance in cell.each_inst():
        if instance.cell.name.startswith("VIA_") == vias:
            found.append((instance.cell.name, str(instance.dcplx_trans), instance.is_regular_array()))
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lyp", required=True, help="the platform's layer properties, for the layers' names")
    args = parser.parse_args()

    names = layer_names(args.lyp)
    layouts = []
    for path in (args.base, args.revision):
        layout = db.Layout()
        layout.read(path)
        if layout.cell(args.top) is None:
            sys.exit(f"mask_layers: no cell {args.top} in {path}")
        layouts.append(layout)
    base, revision = layouts
    base_top, revision_top = base.cell(args.top), revision.cell(args.top)

    # cells and their places
    failed = False
    base_cells, revision_cells = placements(base_top, False), placements(revision_top, False)
    if base_cells != revision_cells:
        added = len(set(revision_cells) - set(base_cells))
        removed = len(set(base_cells) - set(revision_cells))
        print(f"mask_layers: FAIL cells differ, {added} placements only in the revision, {removed} only in the base")
        failed = True
    else:
        print(f"mask_layers: {len(base_cells)} cell placements the same")

    # the cells' own layouts, by shape count and extent on each layer
    for cell in base.each_cell():
        if cell.cell_index() == base_top.cell_index():
            continue
        other = revision.cell(cell.name)
        if other is None:
            print(f"mask_layers: FAIL cell {cell.name} is missing from the revision")
            failed = True
            continue
        for info in base.layer_infos():
            index = base.layer(info)
            other_index = revision.layer(info)
            if cell.shapes(index).size() != other.shapes(other_index).size() \
                    or cell.bbox_per_layer(index) != other.bbox_per_layer(other_index):
                print(f"mask_layers: FAIL cell {cell.name} differs on {info.layer}/{info.datatype}")
                failed = True

    # the top's own shapes, and its vias by the layers of their cells
    changed = []
    base_vias, revision_vias = set(placements(base_top, True)), set(placements(revision_top, True))
    via_layers = {}
    for name, *_ in base_vias ^ revision_vias:
        via_layers[name] = via_layers.get(name, 0) + 1
    for name, count in sorted(via_layers.items()):
        cell = (revision if revision.cell(name) is not None else base).cell(name)
        layout = cell.layout()
        layers = [f"{info.layer}/{info.datatype}" for info in layout.layer_infos()
                  if not cell.bbox_per_layer(layout.layer(info)).empty()]
        for source in layers:
            label = names.get(source, source)
            if label not in changed:
                changed.append(label)
        print(f"mask_layers: via {name}: {count} placements differ, on {' '.join(names.get(l, l) for l in layers)}")
    infos = {(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()}
    for number, datatype in sorted(infos):
        regions = []
        for layout, top in ((base, base_top), (revision, revision_top)):
            index = layout.find_layer(number, datatype)
            regions.append(db.Region(top.shapes(index)) if index is not None else db.Region())
        difference = regions[0] ^ regions[1]
        if not difference.is_empty():
            name = names.get(f"{number}/{datatype}", f"{number}/{datatype}")
            if name not in changed:
                changed.append(name)
            print(f"mask_layers: {number}/{datatype} {name}: {difference.count()} shapes differ, "
                  f"{difference.area() * base.dbu * base.dbu:.3f} um2")
    print(f"mask_layers: layers that change: {', '.join(changed) if changed else 'none'}")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
