# Macro rows, keep-outs and pins

import math
import os
import re
import sys

import odb
from openroad import Design, Tech

results = os.environ["RESULTS_DIR"]
source = os.environ.get("FLOORPLAN_IN", os.path.join(results, "2_1_floorplan.odb"))
target = os.environ.get("FLOORPLAN_OUT", os.path.join(results, "2_2_floorplan_macro.odb"))
sram_name = os.environ["SRAM_NAME"]

print("floorplan: reading %s" % source)
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def to_dbu(microns):
    return int(round(microns * dbu))


def snap_up(value, grid):
    return int(math.ceil(value / grid)) * grid


site_width = to_dbu(0.48)
gap = snap_up(to_dbu(float(os.environ["MACRO_GAP_UM"])), site_width)
halo = to_dbu(float(os.environ["MACRO_HALO_UM"]))
core = block.getCoreArea()
die = block.getDieArea()

# Find the banks
banks = {}
for inst in block.getInsts():
    if inst.getMaster().getName() != sram_name:
        continue
    match = re.search(r"g_bank\\?\[(\d+)\\?\]", inst.getName())
    if not match:
        sys.exit("floorplan: macro %s is not inside g_bank" % inst.getName())
    banks[int(match.group(1))] = inst
if sorted(banks) != list(range(12)):
    sys.exit("floorplan: expected banks 0 to 11, found %s" % sorted(banks))

master = banks[0].getMaster()
width = master.getWidth()
height = master.getHeight()
pitch = width + gap


# Place bank v = 4 x slot + rx. Rows rx 0 and 1 lie against the north edge
# at R0 and rows rx 2 and 3 against the south edge at MX, so that the pins on
# the macro's bottom edge face the logic band. Slot 0 is nearest the middle.
def bank_box(slot, rx):
    steps = 2 - slot
    x = core.xMin() + steps * pitch if rx % 2 == 0 else core.xMax() - width - steps * pitch
    y = core.yMax() - height if rx < 2 else core.yMin()
    return x, y


for v, inst in sorted(banks.items()):
    slot, rx = divmod(v, 4)
    x, y = bank_box(slot, rx)
    inst.setOrient("R0" if rx < 2 else "MX")
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    if (box.xMin(), box.yMin()) != (x, y):
        sys.exit("floorplan: %s landed at %d %d" % (inst.getName(), box.xMin(), box.yMin()))
    print("floorplan: bank %2d slot %d rx %d %-3s at (%.2f, %.2f) %s" %
          (v, slot, rx, inst.getOrient(), x / dbu, y / dbu, inst.getName()))

# Clear keep-outs of an earlier run
for blockage in list(block.getBlockages()):
    odb.dbBlockage_destroy(blockage)


# Keep cells out of the gaps in each row and off each pin edge
def keep_out(x1, y1, x2, y2):
    blockage = odb.dbBlockage_create(block, x1, y1, x2, y2)
    return blockage


for rx in range(4):
    north = rx < 2
    row = sorted((banks[4 * slot + rx].getBBox() for slot in range(3)), key=lambda box: box.xMin())
    for box in row:
        if north:
            keep_out(box.xMin(), box.yMin() - halo, box.xMax(), box.yMin())
        else:
            keep_out(box.xMin(), box.yMax(), box.xMax(), box.yMax() + halo)
    for left, right in zip(row, row[1:]):
        if north:
            keep_out(left.xMax(), left.yMin() - halo, right.xMin(), core.yMax())
        else:
            keep_out(left.xMax(), core.yMin(), right.xMin(), left.yMax() + halo)

# Spans free of macros on each edge
west_end = max(inst.getBBox().xMax() for v, inst in banks.items() if v % 2 == 0)
east_start = min(inst.getBBox().xMin() for v, inst in banks.items() if v % 2 == 1)
band_low = max(inst.getBBox().yMax() for v, inst in banks.items() if v % 4 >= 2) + halo
band_high = min(inst.getBBox().yMin() for v, inst in banks.items() if v % 4 < 2) - halo


def bit_of(name):
    match = re.match(r"(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


bterms = {bterm.getName(): bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}


def take(pattern):
    names = [name for name in bterms if re.match(pattern, name)]
    return sorted(names, key=bit_of)


# Order the link pins by bank group: rx 0 and 2 on the west half, rx 1 and 3
# on the east half, and the tags and handshake in the middle.
def link_order(prefix):
    data = {rx: [name for name in take(prefix + r"_data\[") if bit_of(name)[1] // 32 == rx] for rx in range(4)}
    control = [name for name in take(prefix + "_") if not name.startswith(prefix + "_data[")]
    return data[0] + data[2] + control + data[3] + data[1]


north_pins = link_order("in")
south_pins = link_order("out")
west_pins = (take(r"apb_pwdata") + take(r"apb_paddr") + take(r"apb_(psel|penable|pwrite)$") +
             take(r"apb_(clk|rst_n)$") + take(r"core_(clk|rst_n)$") +
             take(r"apb_(prdata|pready|pslverr)") + take(r"bist_") +
             take(r"test_") + take(r"scan_en$") +
             sorted(take(r"scan_(in|out)\["), key=lambda name: (bit_of(name)[1], name)))
placed = set(north_pins + south_pins + west_pins)
missing = sorted(set(bterms) - placed)
if missing:
    sys.exit("floorplan: no edge for pins %s" % missing)

layer_vertical = block.getTech().findLayer("Metal2")
layer_horizontal = block.getTech().findLayer("Metal3")
track_x = site_width
track_y = to_dbu(0.42)
pin_width = to_dbu(0.20)
pin_depth = to_dbu(1.00)


def pin_box(bterm, layer, x1, y1, x2, y2):
    for bpin in list(bterm.getBPins()):
        odb.dbBPin_destroy(bpin)
    bpin = odb.dbBPin_create(bterm)
    odb.dbBox_create(bpin, layer, x1, y1, x2, y2)
    bpin.setPlacementStatus("FIRM")


# Spread a side's pins evenly over a span, centred on routing tracks
def spread(names, low, high, grid):
    step = (high - low) / len(names)
    return [(name, int(round((low + (index + 0.5) * step) / grid)) * grid) for index, name in enumerate(names)]


for name, x in spread(north_pins, west_end + halo, east_start - halo, track_x):
    pin_box(bterms[name], layer_vertical, x - pin_width // 2, die.yMax() - pin_depth, x + pin_width // 2, die.yMax())
for name, x in spread(south_pins, west_end + halo, east_start - halo, track_x):
    pin_box(bterms[name], layer_vertical, x - pin_width // 2, die.yMin(), x + pin_width // 2, die.yMin() + pin_depth)
for name, y in spread(list(reversed(west_pins)), band_low + halo, band_high - halo, track_y):
    pin_box(bterms[name], layer_horizontal, die.xMin(), y - pin_width // 2, die.xMin() + pin_depth, y + pin_width // 2)

print("floorplan: %d north, %d south and %d west pins" % (len(north_pins), len(south_pins), len(west_pins)))
print("floorplan: band %.2f to %.2f um high, middle %.2f to %.2f um" %
      (band_low / dbu, band_high / dbu, west_end / dbu, east_start / dbu))
print("floorplan: writing %s" % target)
design.writeDb(target)
