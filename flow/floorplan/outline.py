# Block outline

import argparse
import math
import os
import re
import sys

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
MACRO_COUNT = 12


def macro_size(lef_path, name):
    text = open(lef_path).read()
    match = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(name), text, re.S)
    if not match:
        sys.exit("outline: no SIZE for %s in %s" % (name, lef_path))
    return float(match.group(1)), float(match.group(2))


def snap(value, grid):
    return round(round(value / grid) * grid, 3)


def outline(cell_area, utilization, aspect, margin, lef_path, macro_name):
    width, height = macro_size(lef_path, macro_name)
    macro_area = MACRO_COUNT * width * height
    core_area = (cell_area + macro_area) / utilization

    # Keep width = aspect x height, on the site and row grid
    core_height = snap(math.sqrt(core_area / aspect), ROW_HEIGHT)
    core_width = snap(core_area / core_height, SITE_WIDTH)
    margin_x = snap(margin, SITE_WIDTH)
    margin_y = snap(margin, ROW_HEIGHT)
    core = (margin_x, margin_y, round(margin_x + core_width, 3), round(margin_y + core_height, 3))
    die = (0.0, 0.0, round(core[2] + margin_x, 3), round(core[3] + margin_y, 3))
    return {"core": core, "die": die, "macro_area": macro_area, "core_area": core_width * core_height}


def from_environment():
    lef = [path for path in os.environ["ADDITIONAL_LEFS"].split() if os.environ["SRAM_NAME"] in path][0]
    return outline(float(os.environ["OUTLINE_CELL_AREA_UM2"]), float(os.environ["OUTLINE_UTILIZATION"]),
                   float(os.environ["OUTLINE_ASPECT"]), float(os.environ["OUTLINE_MARGIN_UM"]),
                   lef, os.environ["SRAM_NAME"])


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="print the core or die box of the block")
    parser.add_argument("box", choices=["core", "die", "report"])
    arguments = parser.parse_args()
    result = from_environment()
    if arguments.box == "report":
        core = result["core"]
        print("core %.2f x %.2f um, macros %.0f um2, core %.0f um2" %
              (core[2] - core[0], core[3] - core[1], result["macro_area"], result["core_area"]))
    else:
        print(" ".join("%g" % value for value in result[arguments.box]))
