#!/usr/bin/env python3
"""Layer-by-layer XOR of two GDS files of one design, for the mask order.

The cells below the top are compared shape by shape, and the top's instances
by cell and placement. Where both are equal, a layer's difference is that of
the top cell's own shapes, which are XORed layer by layer; otherwise the
layers of the differing cells and instances are listed as differing too. The
report lists every layer that differs, with the area of the top's difference
and its bounding box, and every layer that is equal. The layer names come
from the kit's layer properties. This is a report: it fails only when a file
cannot be read.
"""

import argparse
import re
import sys

import klayout.db as db


def layer_names(path):
    names = {}
    if not path:
        return names
    text = open(path).read()
    for name, layer, datatype in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)</name>", text):
        names[(int(name), int(layer))] = datatype.strip()
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the start layout's GDS")
    parser.add_argument("--changed", required=True, help="the changed layout's GDS")
    parser.add_argument("--layers", help="the kit's .lyp file, for layer names")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    names_of = layer_names(args.layers)
    layouts = []
    for path in (args.base, args.changed):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"gds_xor: cannot read {path}: {error}", file=sys.stderr)
            sys.exit(1)
        if layout.top_cell() is None:
            print(f"gds_xor: {path} has no top cell", file=sys.stderr)
            sys.exit(1)
        layouts.append(layout)

    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    def layer_index(layout, key):
        return layout.find_layer(key[0], key[1])

    # Cells below the top, shape by shape
    base, changed = layouts
    changed_layers = set()
    notes = []
    names = lambda layout: {cell.name for cell in layout.each_cell() if cell.cell_index() != layout.top_cell().cell_index()}
    for name in sorted(names(base) ^ names(changed)):
        notes.append(f"cell {name} is in one file only")
        changed_layers |= keys
    for name in sorted(names(base) & names(changed)):
        cells = [layout.cell(name) for layout in layouts]
        for key in keys:
            regions = []
            for layout, cell in zip(layouts, cells):
                index = layer_index(layout, key)
                regions.append(db.Region(cell.shapes(index)) if index is not None else db.Region())
            if not (regions[0] ^ regions[1]).is_empty():
                notes.append(f"cell {name} differs on {key[0]}/{key[1]}")
                changed_layers.add(key)

    # Instances of the top
    # The router's vias are instances of via cells, so the instances that one
    # file holds and the other lacks are flattened into each layer's
    # difference.
    def instances(layout):
        top = layout.top_cell()
        return {(layout.cell(inst.cell_index).name, str(inst.cplx_trans)): inst for inst in top.each_inst()}
    base_instances, changed_instances = instances(base), instances(changed)
    only = [(base, base_instances[key]) for key in set(base_instances) - set(changed_instances)] + \
           [(changed, changed_instances[key]) for key in set(changed_instances) - set(base_instances)]
    extra = {key: db.Region() for key in keys}
    for layout, inst in only:
        for key in keys:
            index = layer_index(layout, key)
            if index is None:
                continue
            shapes = db.Region(layout.cell(inst.cell_index).begin_shapes_rec(index))
            if not shapes.is_empty():
                extra[key] += shapes.transformed(inst.cplx_trans)
                changed_layers.add(key)
    if only:
        notes.append(f"{len(only)} instances of the top, vias among them, are in one file only")

    rows = []
    for layer, datatype in sorted(keys):
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            region = db.Region()
            if index is not None:
                region = db.Region(layout.top_cell().shapes(index))
            regions.append(region)
        difference = (regions[0] ^ regions[1]) + extra[(layer, datatype)]
        dbu = layouts[0].dbu
        name = names_of.get((layer, datatype), "")
        if difference.is_empty() and (layer, datatype) not in changed_layers:
            rows.append((layer, datatype, name, 0.0, None))
        else:
            box = difference.bbox()
            rows.append((layer, datatype, name, difference.area() * dbu * dbu,
                         (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu)))

    differ = [row for row in rows if row[4] is not None]
    with open(args.output, "w") as handle:
        handle.write(f"# Layer XOR of {args.changed} against {args.base} (generated by scripts/gds_xor.py)\n")
        handle.write(f"layers that differ: {len(differ)} of {len(rows)}\n")
        for note in notes:
            handle.write(f"note: {note}\n")
        handle.write(f"cells below the top compared: {len(names(base))}, top instances: {len(base_instances)}\n")
        handle.write("areas count the top's own shapes and the instances in one file only, overlaps once each\n")
        handle.write(f"{'layer':<8} {'name':<20} {'area um2':>10}  bounding box of the difference (um)\n")
        for layer, datatype, name, area, box in differ:
            handle.write(f"{layer}/{datatype:<5} {name:<20} {area:10.3f}  "
                         f"{box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f}\n")
        handle.write("equal: " + ", ".join(f"{layer}/{datatype} {name}".strip()
                                             for layer, datatype, name, area, box in rows if box is None) + "\n")
    print(open(args.output).read(), end="")


if __name__ == "__main__":
    main()
