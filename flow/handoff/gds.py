#!/usr/bin/env python3
"""Layout check and copy for the hand-off"""

import argparse
import shutil
import sys

import klayout.db as db

TOP = "moco"
SRAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"
SRAM_COUNT = 12
# TopVia2 and TopMetal2 in the kit's layer map
CHIP_LAYERS = {133: "TopVia2", 134: "TopMetal2"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="the flow's merged GDS")
    parser.add_argument("sram", help="the kit's GDS of the SRAM macro")
    parser.add_argument("output")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    arguments = parser.parse_args()
    failures = []

    layout = db.Layout()
    layout.read(arguments.layout)
    top = layout.top_cells()
    if len(top) != 1 or top[0].name != TOP:
        print(f"gds: FAIL, top cells {[cell.name for cell in top]}, not {TOP} alone")
        return 1
    top = top[0]
    box = top.dbbox()
    print(f"gds: top cell {TOP}, {box.width():.2f} x {box.height():.2f} um, {layout.cells()} cells")
    if box.left < -0.001 or box.bottom < -0.001 or box.right > arguments.die[0] + 0.001 or box.top > arguments.die[1] + 0.001:
        failures.append(f"layout {box} reaches outside the die 0 0 {arguments.die[0]} {arguments.die[1]}")

    # Find shapes on the chip's layers
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in CHIP_LAYERS:
            count = sum(1 for _ in top.begin_shapes_rec(index))
            if count:
                failures.append(f"{count} shapes on {CHIP_LAYERS[info.layer]} ({info.layer}/{info.datatype})")
    if not any(" shapes on " in text for text in failures):
        print(f"gds: no shape on {' or '.join(CHIP_LAYERS.values())}")

    # Find placed cells that are only outlines
    children = {instance.cell.name: instance.cell for instance in top.each_inst()}
    empty = sorted(name for name, cell in children.items() if cell.is_empty() or cell.bbox().empty())
    if empty:
        failures.append(f"{len(empty)} placed cells have no shapes: {', '.join(empty[:5])}")
    else:
        print(f"gds: every one of {len(children)} cells placed in {TOP} has shapes")

    # Compare the SRAM cell with the kit's, shape for shape. Layers that the
    # macro does not use are dropped first, since the comparison counts a
    # layer that only one side has as a difference.
    cell = layout.cell(SRAM)
    reference = db.Layout()
    reference.read(arguments.sram)
    if cell is None or reference.cell(SRAM) is None:
        failures.append(f"no cell {SRAM} in the layout or in the kit's GDS")
    else:
        placed = sum(1 for instance in top.each_inst() if instance.cell.name == SRAM)
        used = {(reference.get_info(index).layer, reference.get_info(index).datatype) for index in reference.layer_indexes()}
        for index in list(layout.layer_indexes()):
            info = layout.get_info(index)
            if (info.layer, info.datatype) not in used:
                if any(True for _ in cell.begin_shapes_rec(index)):
                    failures.append(f"{SRAM} has shapes on {info.layer}/{info.datatype}, which the kit's cell does not use")
                layout.delete_layer(index)
        same = db.LayoutDiff().compare(cell, reference.cell(SRAM), db.LayoutDiff.Silent)
        print(f"gds: {SRAM} placed {placed} times, {'the same as' if same else 'DIFFERENT from'} the kit's cell")
        if not same:
            failures.append(f"{SRAM} differs from the kit's GDS")
        if placed != SRAM_COUNT:
            failures.append(f"{placed} SRAM instances, not {SRAM_COUNT}")

    if failures:
        for text in failures:
            print(f"gds: FAIL, {text}")
        return 1
    shutil.copyfile(arguments.layout, arguments.output)
    print(f"gds: copied to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
