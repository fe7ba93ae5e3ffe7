# IR drop map

import csv
import sys

import pya

TILE_UM = 10.0
BINS = 10


def colour(fraction):
    # blue through green and yellow to red
    stops = [(0.0, (40, 60, 200)), (0.35, (40, 180, 80)), (0.7, (240, 210, 40)), (1.0, (220, 40, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            rgb = [round(a + (b - a) * weight) for a, b in zip(low_rgb, high_rgb)]
            return (rgb[0] << 16) | (rgb[1] << 8) | rgb[2]
    return 0xdc281e


supply_v = float(supply)
factor = float(scale)
limit_mv = float(limit_pct) / 100.0 * supply_v * 1000.0
is_ground = ground == "1"

# Read the die, the macros and the feed points
die = None
macros = []
sources = []
for line in open(geometry):
    fields = line.split()
    if not fields:
        continue
    if fields[0] == "die":
        die = [float(value) for value in fields[1:5]]
    elif fields[0] == "macro":
        macros.append([float(value) for value in fields[1:5]])
    elif fields[0] == "source":
        sources.append([float(value) for value in fields[1:3]])
if die is None:
    sys.exit("ir_map: no die box in %s" % geometry)

# Worst drop of the cell terminals in each tile, in mV at the scaled power
tiles = {}
rows = 0
with open(voltages) as handle:
    for row in csv.DictReader(handle):
        volts = float(row["Voltage"])
        drop_mv = (volts if is_ground else supply_v - volts) * 1000.0 * factor
        key = (int((float(row["X location"]) - die[0]) // TILE_UM), int((float(row["Y location"]) - die[1]) // TILE_UM))
        tiles[key] = max(tiles.get(key, 0.0), drop_mv)
        rows += 1
if rows == 0:
    sys.exit("ir_map: no terminals in %s" % voltages)
worst_mv = max(tiles.values())

# Draw the tiles on one layer for each colour bin, with one more above the limit
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("IR_MAP")
bin_layers = [layout.layer(pya.LayerInfo(100 + index, 0)) for index in range(BINS + 1)]
die_layer = layout.layer(pya.LayerInfo(1, 0))
macro_layer = layout.layer(pya.LayerInfo(2, 0))
source_layer = layout.layer(pya.LayerInfo(3, 0))
text_layer = layout.layer(pya.LayerInfo(4, 0))

for (column, row), drop_mv in tiles.items():
    index = min(int(drop_mv / limit_mv * BINS), BINS)
    x = die[0] + column * TILE_UM
    y = die[1] + row * TILE_UM
    top.shapes(bin_layers[index]).insert(pya.DBox(x, y, x + TILE_UM, y + TILE_UM))
top.shapes(die_layer).insert(pya.DBox(*die))
for box in macros:
    top.shapes(macro_layer).insert(pya.DBox(*box))
for x, y in sources:
    top.shapes(source_layer).insert(pya.DBox(x - 12, y - 12, x + 12, y + 12))

# Colour bar and labels below the die
width = die[2] - die[0]
bar_top = die[1] - 60
bar_width = width / 2 / (BINS + 1)
for index in range(BINS + 1):
    x = die[0] + index * bar_width
    top.shapes(bin_layers[index]).insert(pya.DBox(x, bar_top - 50, x + bar_width, bar_top))
    if index < BINS:
        label = "%.1f" % (limit_mv * index / BINS)
    else:
        label = "> %.1f mV" % limit_mv
    top.shapes(text_layer).insert(pya.DText(label, x + 4, bar_top - 110))
top.shapes(text_layer).insert(pya.DText(
    "%s, worst %.2f mV (%.2f%% of %.2f V), limit %.1f mV" % (title, worst_mv, worst_mv / supply_v / 10.0, supply_v, limit_mv),
    die[0], die[3] + 30))
top.shapes(text_layer).insert(pya.DText("feed points: squares; macros: grey outlines; tiles of %g um" % TILE_UM,
                                        die[0] + width * 0.6, bar_top - 40))

# Render
view = pya.LayoutView()
view.show_layout(layout, False)
view.add_missing_layers()
styles = {1: (0x000000, 1), 2: (0x808080, 1), 3: (0x000000, 0), 4: (0x000000, 1)}
for index in range(BINS + 1):
    styles[100 + index] = (colour(index / BINS) if index < BINS else 0xd020d0, 0)
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    fill, pattern = styles[properties.source_layer]
    properties.fill_color = fill
    properties.frame_color = fill
    properties.dither_pattern = pattern
    properties.width = 2 if properties.source_layer in (1, 2) else 0
    view.set_layer_properties(layer, properties)
    layer.next()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-text-size", "40")
view.set_config("text-color", "#000000")
view.max_hier()
view.zoom_fit()
view.save_image(picture, 2400, 720)
print("ir_map: %d terminals in %d tiles, worst %.2f mV, wrote %s" % (rows, len(tiles), worst_mv, picture))
