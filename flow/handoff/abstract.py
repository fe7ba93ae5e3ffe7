#!/usr/bin/env python3
"""Block abstract completion"""

import argparse
import re
import sys
from collections import defaultdict


class AbstractError(Exception):
    pass


def read_table(path):
    die = None
    pitch = {}
    pins = {}
    shapes = defaultdict(list)
    loads = defaultdict(list)
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind == "die":
            die = tuple(float(value) for value in fields[1:5])
        elif kind == "layer":
            pitch[fields[1]] = float(fields[2])
        elif kind == "pin":
            pins[fields[1]] = (fields[2], fields[3])
        elif kind == "shape":
            shapes[fields[1]].append((fields[2], tuple(round(float(value), 3) for value in fields[3:7])))
        elif kind == "load":
            loads[fields[1]].append((fields[2], fields[3], fields[4]))
        else:
            raise AbstractError(f"unparsed pin table line: {line.strip()}")
    if die is None:
        raise AbstractError("pin table has no die line")
    return die, pitch, pins, shapes, loads


def read_antenna(path):
    """Gate and diffusion area of each cell pin, summed over its layers"""
    gate = defaultdict(float)
    diffusion = defaultdict(float)
    cell = pin = None
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "MACRO":
            cell = fields[1]
        elif fields[0] == "PIN" and cell:
            pin = fields[1]
        elif fields[0] == "ANTENNAGATEAREA" and pin:
            gate[(cell, pin)] += float(fields[1])
        elif fields[0] == "ANTENNADIFFAREA" and pin:
            diffusion[(cell, pin)] += float(fields[1])
        elif fields[0] == "END" and len(fields) > 1:
            if fields[1] == pin:
                pin = None
            elif fields[1] == cell:
                cell = None
    return gate, diffusion


def split_abstract(text):
    """Head, pin blocks, obstruction block and tail of a one-macro abstract"""
    lines = text.splitlines()
    head, pins, tail = [], {}, []
    order = []
    obstruction = []
    index = 0
    while index < len(lines) and not lines[index].startswith("  PIN "):
        head.append(lines[index])
        index += 1
    while index < len(lines) and lines[index].startswith("  PIN "):
        name = lines[index].split()[1]
        block = []
        while True:
            if index >= len(lines):
                raise AbstractError(f"abstract ends inside pin {name}")
            block.append(lines[index])
            index += 1
            if lines[index - 1].strip() == f"END {name}":
                break
        pins[name] = block
        order.append(name)
    if index < len(lines) and lines[index].strip() == "OBS":
        while index < len(lines):
            obstruction.append(lines[index])
            index += 1
            if obstruction[-1].strip() == "END":
                break
    tail = lines[index:]
    if not tail or not tail[0].startswith("END "):
        raise AbstractError("unexpected text after the pins and obstructions")
    return head, pins, order, obstruction, tail


def pin_shapes(block):
    shapes = []
    layer = None
    for line in block:
        fields = line.replace(";", " ").split()
        if fields[:1] == ["LAYER"]:
            layer = fields[1]
        elif fields[:1] == ["RECT"]:
            shapes.append((layer, tuple(round(float(value), 3) for value in fields[1:5])))
    return shapes


def obstructed_layers(block):
    return [line.replace(";", " ").split()[1] for line in block if line.split()[:1] == ["LAYER"]]


def subtract(outline, cuts):
    """Rectangles covering outline minus the union of cuts"""
    x0, y0, x1, y1 = outline
    edges = sorted({x0, x1} | {x for cut in cuts for x in (cut[0], cut[2])})
    columns = []
    for left, right in zip(edges, edges[1:]):
        spans = sorted((cut[1], cut[3]) for cut in cuts if cut[0] < right and cut[2] > left)
        free = []
        bottom = y0
        for low, high in spans:
            if low > bottom:
                free.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < y1:
            free.append((bottom, y1))
        if columns and columns[-1][2] == free and columns[-1][1] == left:
            columns[-1][1] = right
        else:
            columns.append([left, right, free])
    return [(left, low, right, high) for left, right, free in columns for low, high in free]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("raw", help="abstract from write_abstract_lef")
    parser.add_argument("table", help="pin table from abstract.tcl")
    parser.add_argument("cells", help="standard-cell LEF with antenna areas")
    parser.add_argument("output")
    arguments = parser.parse_args()

    die, pitch, table_pins, table_shapes, loads = read_table(arguments.table)
    gate_area, diffusion_area = read_antenna(arguments.cells)
    head, pins, order, obstruction, tail = split_abstract(open(arguments.raw).read())

    # outline
    width, height = die[2] - die[0], die[3] - die[1]
    size = [line for line in head if line.split()[:1] == ["SIZE"]]
    if len(size) != 1:
        raise AbstractError("abstract has no single SIZE line")
    written = [float(value) for value in re.findall(r"[\d.]+", size[0])]
    if abs(written[0] - width) > 0.001 or abs(written[1] - height) > 0.001:
        raise AbstractError(f"SIZE {written} against the die {width} x {height}")
    print(f"abstract: size {width:.2f} x {height:.2f} um, as the die")

    # pins as placed
    if set(pins) != set(table_pins):
        missing = sorted(set(table_pins) - set(pins))
        extra = sorted(set(pins) - set(table_pins))
        raise AbstractError(f"pins differ from the database: missing {missing[:5]}, extra {extra[:5]}")
    for name in order:
        if sorted(pin_shapes(pins[name])) != sorted(table_shapes[name]):
            raise AbstractError(f"pin {name}: {pin_shapes(pins[name])} against the database's {table_shapes[name]}")
    print(f"abstract: {len(pins)} pins with the database's shapes and layers")

    # Mark the clock pins, which the writer leaves as signals
    clocks = [name for name in order if table_pins[name][0] == "CLOCK"]
    for name in clocks:
        pins[name] = [line.replace("USE SIGNAL ;", "USE CLOCK ;") for line in pins[name]]
    print(f"abstract: USE CLOCK on {', '.join(clocks)}")

    # Add the antenna areas of the cells on each signal pin's net, because the
    # writer leaves them out and the top's antenna repair would then see no
    # gate behind an input.
    unknown = set()
    for name in order:
        if table_pins[name][0] in ("POWER", "GROUND"):
            continue
        layer = table_shapes[name][0][0]
        gate = diffusion = 0.0
        for cell, cell_pin, direction in loads[name]:
            key = (cell, cell_pin)
            if key not in gate_area and key not in diffusion_area:
                unknown.add(f"{cell}/{cell_pin}")
            if direction == "INPUT":
                gate += gate_area.get(key, 0.0)
            diffusion += diffusion_area.get(key, 0.0)
        lines = []
        if diffusion > 0:
            lines.append(f"    ANTENNADIFFAREA {diffusion:.4f} LAYER {layer} ;")
        if gate > 0:
            lines.append("    ANTENNAMODEL OXIDE1 ;")
            lines.append(f"      ANTENNAGATEAREA {gate:.4f} LAYER {layer} ;")
        use = next(index for index, line in enumerate(pins[name]) if line.strip().startswith("USE "))
        pins[name][use + 1:use + 1] = lines
    if unknown:
        print(f"abstract: no antenna area in the cell LEF for {', '.join(sorted(unknown))}")
    print("abstract: antenna gate and diffusion areas on every signal pin")

    # Obstruct every used layer over the whole outline, except one pitch
    # around each pin on it. The writer's single rectangle per layer covers
    # the pins, so that the top's router finds no access point, and stops
    # 2 um short of the east edge.
    layers = obstructed_layers(obstruction)
    if "TopMetal2" in layers or any(layer == "TopMetal2" for shapes in table_shapes.values() for layer, _ in shapes):
        raise AbstractError("the block has shapes on TopMetal2, which belongs to the chip")
    rectangles = {}
    for layer in layers:
        margin = pitch[layer]
        cuts = []
        for shapes in table_shapes.values():
            for shape_layer, (x0, y0, x1, y1) in shapes:
                if shape_layer == layer:
                    cuts.append((max(die[0], x0 - margin), max(die[1], y0 - margin),
                                 min(die[2], x1 + margin), min(die[3], y1 + margin)))
        rectangles[layer] = subtract(die, cuts)
    obstruction = ["  OBS"]
    for layer in layers:
        obstruction.append(f"    LAYER {layer} ;")
        for x0, y0, x1, y1 in rectangles[layer]:
            obstruction.append(f"     RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;")
    obstruction.append("  END")
    print(f"abstract: obstructions on {', '.join(layers)} over the whole outline, "
          f"{sum(len(rects) for rects in rectangles.values())} rectangles, pins cut out by one pitch")

    # write the completed abstract
    with open(arguments.output, "w") as output:
        output.write("# moco block abstract\n")
        output.write("# Generated by flow/handoff/abstract.tcl and abstract.py from the final database\n")
        output.write("\n".join(head) + "\n")
        for name in order:
            output.write("\n".join(pins[name]) + "\n")
        output.write("\n".join(obstruction) + "\n")
        output.write("\n".join(tail) + "\n")
    print(f"abstract: {arguments.output}")


if __name__ == "__main__":
    try:
        main()
    except AbstractError as error:
        print(f"abstract: FAIL, {error}")
        sys.exit(1)
