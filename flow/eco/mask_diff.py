#!/usr/bin/env python3
# Layers on which two GDS files differ

import argparse
import re
import sys
from collections import Counter

import klayout.db as db


def shapes_by_layer(layout, cell):
    """Shapes of one cell, as sorted text, for each layer and datatype"""
    result = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = cell.shapes(index)
        if shapes.is_empty():
            continue
        texts = sorted(str(shape.polygon if shape.is_polygon() or shape.is_box() or shape.is_path() else shape)
                       for shape in shapes.each())
        result[(info.layer, info.datatype)] = texts
    return result


def cell_layers(layout, cell):
    """Layers that a cell's shapes reach, its children's included"""
    layers = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not cell.begin_shapes_rec(index).at_end():
            layers.add((info.layer, info.datatype))
    return layers


def instances(layout, cell):
    return Counter((layout.cell(inst.cell_index).name, str(inst.cplx_trans), inst.na, inst.nb,
                    str(inst.a), str(inst.b)) for inst in cell.each_inst())


def main():
    parser = argparse.ArgumentParser(description="list the GDS layers on which two layouts differ")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--names", help="the kit's layer properties (.lyp), for the layer names")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    layouts = []
    for path in (arguments.before, arguments.after):
        layout = db.Layout()
        layout.read(path)
        if len(layout.top_cells()) != 1:
            sys.exit(f"mask_diff: FAIL {path} has {len(layout.top_cells())} top cells")
        layouts.append(layout)
        print(f"mask_diff: read {path}, {layout.cells()} cells", flush=True)
    names = {}
    if arguments.names:
        text = open(arguments.names).read()
        for name, layer, datatype in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)", text):
            names[(int(layer), int(datatype))] = name
        if not names:
            sys.exit(f"mask_diff: FAIL no layer names read from {arguments.names}")

    changed = {}

    # cells that either layout defines, compared shape by shape
    cell_names = {layout.cell(i).name for layout in layouts for i in range(layout.cells())}
    for name in sorted(cell_names):
        cells = [layout.cell(name) for layout in layouts]
        if None in cells:
            present = cells[0] or cells[1]
            layout = layouts[0] if cells[0] else layouts[1]
            for layer in cell_layers(layout, present):
                changed.setdefault(layer, []).append(f"cell {name} only in {'before' if cells[0] else 'after'}")
            continue
        before, after = (shapes_by_layer(layouts[i], cells[i]) for i in range(2))
        for layer in set(before) | set(after):
            if before.get(layer) != after.get(layer):
                count = len(set(before.get(layer, [])) ^ set(after.get(layer, [])))
                changed.setdefault(layer, []).append(f"cell {name}: {count} shapes differ")
        placed = [instances(layouts[i], cells[i]) for i in range(2)]
        if placed[0] != placed[1]:
            difference = (placed[0] - placed[1]) + (placed[1] - placed[0])
            for child in sorted({entry[0] for entry in difference}):
                layout = layouts[0] if layouts[0].cell(child) else layouts[1]
                count = sum(n for entry, n in difference.items() if entry[0] == child)
                for layer in cell_layers(layout, layout.cell(child)):
                    changed.setdefault(layer, []).append(f"cell {name}: {count} placements of {child} differ")
        print(f"mask_diff: compared cell {name}", flush=True) if name == layouts[0].top_cell().name else None

    all_layers = sorted({(layouts[i].get_info(j).layer, layouts[i].get_info(j).datatype)
                         for i in range(2) for j in layouts[i].layer_indexes()})
    with open(arguments.output, "w") as stream:
        stream.write(f"# GDS layers compared: {arguments.before} against {arguments.after}\n")
        stream.write("# layer datatype name changed reason\n")
        for layer in all_layers:
            reasons = changed.get(layer, [])
            stream.write(f"{layer[0]} {layer[1]} {names.get(layer, '-')} {'yes' if reasons else 'no'}"
                         f"{' ' + '; '.join(reasons[:3]) if reasons else ''}\n")
    for layer in all_layers:
        if layer in changed:
            print(f"mask_diff: changed {layer[0]}/{layer[1]} {names.get(layer, '-')}: {'; '.join(changed[layer][:3])}")
    print(f"mask_diff: {len(changed)} of {len(all_layers)} layers differ, written to {arguments.output}")


if __name__ == "__main__":
    main()
