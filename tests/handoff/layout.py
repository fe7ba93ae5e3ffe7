#!/usr/bin/env python3
"""Hand-off layout read-back"""

import re
import sys

import klayout.db as db

SRAM = "RM_IHPSG13_1P_512x32_c2_bm_bist"


def main():
    if len(sys.argv) != 3:
        print("layout: usage: layout.py GDS LEF")
        return 2
    gds, lef = sys.argv[1:]
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", open(lef).read(), re.M)
    if not size:
        print(f"layout: FAIL, no SIZE in {lef}")
        return 1
    width, height = float(size.group(1)), float(size.group(2))

    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cells()
    if len(top) != 1 or top[0].name != "moco":
        print(f"layout: FAIL, top cells {[cell.name for cell in top]}")
        return 1
    box = top[0].dbbox()
    srams = sum(1 for instance in top[0].each_inst() if instance.cell.name == SRAM)
    print(f"layout: moco {box.width():.2f} x {box.height():.2f} um at ({box.left:.2f}, {box.bottom:.2f}), "
          f"{srams} x {SRAM}, abstract {width:.2f} x {height:.2f} um")
    if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
        print("layout: FAIL, the layout's extent differs from the abstract's outline")
        return 1
    if srams != 12:
        print(f"layout: FAIL, {srams} SRAM instances, not 12")
        return 1
    print("layout: read back")
    return 0


if __name__ == "__main__":
    sys.exit(main())
