"""Clock-net Metal1 spacing to the supplies"""
import math
import os
import re
import sys

import odb

USAGE = "usage: openroad -python clock_rail_spacing.py DATABASE.odb ROUTER_DRC.rpt [MARKERS.tsv]"

# Kit rules M1.b (any space) and M1.e (a line wider than 0.3 um over a
# parallel run above 1.0 um), in nm
KIT_SPACE = 180
KIT_WIDE_SPACE = 220
KIT_WIDE_WIDTH = 300
KIT_WIDE_RUN = 1000

LAYER = "Metal1"
TILE = 4000
PATH_CODES = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
              odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE)


def fail(message):
    print(f"clock_rail_spacing: FAIL, {message}", flush=True)
    os._exit(1)


def via_rects(via, x, y, layer):
    return [(x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
            for box in via.getBoxes() if box.getTechLayer() == layer]


def pin_rects(iterm, layer):
    return [(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
            for pin_layer, rect in iterm.getGeometries() if pin_layer == layer]


# Supply shapes are the grid's special wires and the cells' own supply pins
def supply_shapes(block, layer):
    shapes = []
    for net in block.getNets():
        if not net.isSpecial() or net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    x, y = box.getViaXY()
                    shapes += [(rect, net.getName(), "rail") for rect in via_rects(via, x, y, layer)]
                elif box.getTechLayer() == layer:
                    shapes.append(((box.xMin(), box.yMin(), box.xMax(), box.yMax()), net.getName(), "rail"))
        for iterm in net.getITerms():
            owner = f"pin {iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
            shapes += [(rect, net.getName(), owner) for rect in pin_rects(iterm, layer)]
    return shapes


# Walk the wire's paths. A path without a RULE record is written as TAPER in
# DEF, so it takes the default rule although its net has a non-default one.
def route_shapes(net, layer):
    shapes = []
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    current = None
    tapered = True
    point = None
    junctions = {}
    while True:
        code = decoder.next()
        if code == odb.dbWireDecoder.END_DECODE:
            break
        if code in PATH_CODES:
            current = decoder.getLayer()
            tapered = True
            point = None
            if code in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                point = junctions.get(decoder.getJunctionValue())
        elif code == odb.dbWireDecoder.RULE:
            tapered = False
        elif code in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            values = decoder.getPoint() if code == odb.dbWireDecoder.POINT else decoder.getPoint_ext()
            if point is not None and current == layer:
                half = layer.getWidth() // 2
                if not tapered:
                    half = net.getNonDefaultRule().getLayerRule(layer).getWidth() // 2
                (x1, y1), (x2, y2) = sorted([point, tuple(values[:2])])
                shapes.append(("wire", (x1 - half, y1 - half, x2 + half, y2 + half), tapered))
            point = tuple(values[:2])
            junctions[decoder.getJunctionId()] = point
        elif code in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if code == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            if point is None:
                fail(f"via {via.getName()} of net {net.getName()} has no point")
            for rect in via_rects(via, point[0], point[1], layer):
                shapes.append((via.getName(), rect, tapered))
            current = via.getTopLayer() if current == via.getBottomLayer() else via.getBottomLayer()
        elif code == odb.dbWireDecoder.RECT and current == layer:
            if point is None:
                fail(f"patch of net {net.getName()} has no point")
            x1, y1, x2, y2 = decoder.getRect()
            shapes.append(("patch", (point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2), tapered))
    return shapes


def gap(first, second):
    dx = max(0, second[0] - first[2], first[0] - second[2])
    dy = max(0, second[1] - first[3], first[1] - second[3])
    return dx, dy


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# The parts of a shape that stick out of the given rectangles
def uncovered(rect, cutters):
    pieces = [rect]
    for cut in cutters:
        remaining = []
        for piece in pieces:
            if not overlaps(piece, cut):
                remaining.append(piece)
                continue
            x1, y1, x2, y2 = piece
            if x1 < cut[0]:
                remaining.append((x1, y1, cut[0], y2))
            if cut[2] < x2:
                remaining.append((cut[2], y1, x2, y2))
            middle_x1, middle_x2 = max(x1, cut[0]), min(x2, cut[2])
            if y1 < cut[1]:
                remaining.append((middle_x1, y1, middle_x2, cut[1]))
            if cut[3] < y2:
                remaining.append((middle_x1, cut[3], middle_x2, y2))
        pieces = remaining
    return pieces


def kit_space(first, second):
    wide = any(min(rect[2] - rect[0], rect[3] - rect[1]) > KIT_WIDE_WIDTH for rect in (first, second))
    run = max(min(first[2], second[2]) - max(first[0], second[0]),
              min(first[3], second[3]) - max(first[1], second[1]))
    return KIT_WIDE_SPACE if wide and run > KIT_WIDE_RUN else KIT_SPACE


# Read the router's markers. Every Metal1 marker must be a spacing marker
# between one signal net and one supply; other layers are only counted.
def read_markers(path, supplies):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    blocks = [block for block in re.split(r"(?m)^(?=violation type:)", text) if block.strip()]
    markers = []
    others = []
    for block in blocks:
        kind = re.match(r"violation type: (.+)", block)
        box = re.search(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)",
                        block)
        sources = re.search(r"srcs: (.*)", block)
        if not (kind and box and sources):
            fail(f"unparsed marker in {path}: {block.strip()[:120]}")
        nets = re.findall(r"net:(\S+)", sources.group(1))
        supply = [name for name in nets if name in supplies]
        signal = [name for name in nets if name not in supplies]
        rect = tuple(round(float(value) * 1000) for value in box.groups()[:4])
        if box.group(5) != LAYER:
            others.append(box.group(5))
        elif kind.group(1).strip() != "Metal Spacing" or len(supply) != 1 or len(signal) != 1:
            markers.append({"net": None, "supply": kind.group(1).strip() + " " + " ".join(nets), "box": rect})
        else:
            markers.append({"net": signal[0], "supply": supply[0], "box": rect})
    return len(blocks), markers, others


class Grid:
    def __init__(self, shapes):
        self.shapes = shapes
        self.tiles = {}
        for index, (rect, _, _) in enumerate(shapes):
            for tile_x in range(rect[0] // TILE, rect[2] // TILE + 1):
                for tile_y in range(rect[1] // TILE, rect[3] // TILE + 1):
                    self.tiles.setdefault((tile_x, tile_y), []).append(index)

    def near(self, rect, reach):
        found = set()
        for tile_x in range((rect[0] - reach) // TILE, (rect[2] + reach) // TILE + 1):
            for tile_y in range((rect[1] - reach) // TILE, (rect[3] + reach) // TILE + 1):
                found.update(self.tiles.get((tile_x, tile_y), []))
        return [self.shapes[index] for index in sorted(found)]


def main():
    arguments = [argument for argument in sys.argv[1:] if not argument.startswith("-")]
    if len(arguments) not in (2, 3):
        fail(USAGE)
    database_path, report_path = arguments[:2]

    # Load the database
    print(f"clock_rail_spacing: reading {database_path}", flush=True)
    if not os.path.isfile(database_path):
        fail(f"no database {database_path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    if database.getChip() is None:
        fail(f"no design in {database_path}")
    block = database.getChip().getBlock()
    layer = database.getTech().findLayer(LAYER)

    # Collect the supply shapes and the clock nets' own shapes
    supplies = Grid(supply_shapes(block, layer))
    clock = {}
    for net in block.getNets():
        if net.getNonDefaultRule() is None or net.getWire() is None:
            continue
        pins = [rect for iterm in net.getITerms() for rect in pin_rects(iterm, layer)]
        routes = []
        for kind, rect, tapered in route_shapes(net, layer):
            sticking_out = uncovered(rect, [pin for pin in pins if overlaps(pin, rect)])
            routes.append({"kind": kind, "rect": rect, "tapered": tapered, "out": sticking_out})
        clock[net.getName()] = {"rule": net.getNonDefaultRule().getLayerRule(layer).getSpacing(),
                                "pins": pins, "routes": routes}
    if not supplies.shapes or not clock:
        fail(f"{len(supplies.shapes)} {LAYER} supply shapes and {len(clock)} routed nets with a non-default rule")
    routes = [route for item in clock.values() for route in item["routes"]]
    print(f"clock_rail_spacing: {len(supplies.shapes)} {LAYER} supply shapes, "
          f"{len(clock)} routed nets with a non-default rule, {len(routes)} of their {LAYER} route shapes "
          f"({len([route for route in routes if route['tapered']])} tapered, "
          f"{len([route for route in routes if route['kind'] in ('wire', 'patch')])} wires or patches)", flush=True)

    # Measure the route shapes that stick out of their pins against the
    # supplies. Metal inside a pin adds no edge of its own.
    census = {}
    breaks = []
    for name, item in clock.items():
        for route in item["routes"]:
            near = supplies.near(route["rect"], item["rule"])
            closest = min((math.hypot(*gap(piece, rect)) for piece in route["out"] for rect, _, _ in near),
                          default=math.inf)
            route["closest"] = closest
            if not route["out"] and any(math.hypot(*gap(route["rect"], rect)) < item["rule"] for rect, _, _ in near):
                key = "inside, tapered" if route["tapered"] else "inside, under the rule"
                census[key] = census.get(key, 0) + 1
            if closest < item["rule"]:
                key = "tapered" if route["tapered"] else "under the rule"
                census[key] = census.get(key, 0) + 1
                below_kit = any(math.hypot(*gap(piece, rect)) < kit_space(piece, rect)
                                for piece in route["out"] for rect, _, _ in near)
                if below_kit or not route["tapered"]:
                    breaks.append((name, route, below_kit))
    print(f"clock_rail_spacing: route shapes within the rule's spacing of a supply: sticking out of their pins "
          f"{census.get('tapered', 0)} tapered and {census.get('under the rule', 0)} under the rule, inside them "
          f"{census.get('inside, tapered', 0)} tapered and {census.get('inside, under the rule', 0)} under the rule",
          flush=True)

    # Explain each marker by the clock shapes and the supply shape that it spans
    count, markers, others = read_markers(report_path, {supply for _, supply, _ in supplies.shapes})
    print(f"clock_rail_spacing: {count} markers in {report_path}, {len(markers)} on {LAYER}, "
          f"{len(others)} on other layers ({', '.join(sorted(set(others))) or 'none'}), not judged here", flush=True)
    unexplained = []
    for marker in markers:
        item = clock.get(marker["net"])
        box = marker["box"]
        if item is None:
            unexplained.append((marker, "no net with a non-default rule"))
            continue
        routes = [route for route in item["routes"] if gap(route["rect"], box) == (0, 0)]
        pins = [pin for pin in item["pins"] if gap(pin, box) == (0, 0)]
        sides = [(route["rect"], "route") for route in routes] + [(pin, "pin") for pin in pins]
        facing = [(rect, owner) for rect, supply, owner in supplies.near(box, 0)
                  if supply == marker["supply"] and gap(rect, box) == (0, 0)]
        spans = [(math.hypot(*gap(side, rect)), owner != "rail", kind, rect, owner, side)
                 for side, kind in sides for rect, owner in facing if not overlaps(side, rect)]
        if not spans:
            unexplained.append((marker, "no clock and supply shapes at its edges"))
            continue
        distance, _, kind, supply_rect, owner, side = min(spans)
        joined = [route for route in item["routes"] if gap(route["rect"], side) == (0, 0) and route["out"]]
        marker.update({"distance": distance, "side": kind, "owner": owner, "supply_rect": supply_rect,
                       "rule": item["rule"], "kit": kit_space(side, supply_rect), "joined": joined})
        if not joined:
            unexplained.append((marker, "no route shape sticking out of a pin beside it"))
        elif not all(route["tapered"] for route in joined):
            unexplained.append((marker, "a route shape under the rule"))
        elif not marker["kit"] <= distance < item["rule"]:
            unexplained.append((marker, f"{distance / 1000:.3f} um is outside the kit's minimum to the rule"))

    # Write the table of markers
    measured = [marker for marker in markers if "joined" in marker]
    if len(arguments) == 3:
        with open(arguments[2], "w") as stream:
            stream.write("net\tsupply\tx_um\ty_um\tclock_edge\tvia\ttapered\tsticking_out_nm\t"
                         "supply_shape\tsupply_size_um\tdistance_um\trule_um\tkit_um\n")
            for marker in sorted(measured, key=lambda marker: (marker["box"][0], marker["box"][1])):
                box = marker["box"]
                size = (marker["supply_rect"][2] - marker["supply_rect"][0],
                        marker["supply_rect"][3] - marker["supply_rect"][1])
                route = marker["joined"][0] if marker["joined"] else None
                out = max((min(piece[2] - piece[0], piece[3] - piece[1]) for piece in route["out"]), default=0) \
                    if route else 0
                stream.write(f"{marker['net']}\t{marker['supply']}\t{(box[0] + box[2]) / 2000:.3f}\t"
                             f"{(box[1] + box[3]) / 2000:.3f}\t{marker['side']}\t"
                             f"{route['kind'] if route else '-'}\t{int(route['tapered']) if route else '-'}\t"
                             f"{out}\t{marker['owner']}\t{size[0] / 1000:.3f}x{size[1] / 1000:.3f}\t"
                             f"{marker['distance'] / 1000:.3f}\t{marker['rule'] / 1000:.3f}\t{marker['kit'] / 1000:.3f}\n")
        print(f"clock_rail_spacing: wrote {arguments[2]}", flush=True)

    # Judge
    if measured:
        distances = sorted(marker["distance"] for marker in measured)
        print(f"clock_rail_spacing: {len(measured)} markers on {len({marker['net'] for marker in measured})} "
              f"nets, {len([marker for marker in measured if marker['side'] == 'pin'])} measured from the "
              f"clock pin, {len([marker for marker in measured if marker['owner'] == 'rail'])} against a rail, "
              f"distances {distances[0] / 1000:.3f} to {distances[-1] / 1000:.3f} um", flush=True)
    problems = []
    if breaks:
        name, route, below_kit = breaks[0]
        problems.append(f"{len(breaks)} route shapes break the kit's minimum or their rule, such as {route['kind']} "
                        f"of {name} at {route['rect']}" + (" below the kit's minimum" if below_kit else ""))
    if unexplained:
        marker, reason = unexplained[0]
        problems.append(f"{len(unexplained)} markers unexplained, such as {marker['net']} {marker['supply']} "
                        f"at {marker['box']}: {reason}")
    if not markers:
        problems.append(f"no {LAYER} marker in {report_path}")
    if problems:
        fail("; ".join(problems))
    print("clock_rail_spacing: PASS, every marker is a tapered route shape at a clock pin, "
          "or that pin, and meets the kit's minimum", flush=True)


main()
