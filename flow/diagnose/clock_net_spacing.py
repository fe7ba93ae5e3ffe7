"""Clock-net spacing markers on Metal1 and Metal2"""
import math
import os
import re
import sys

import odb

try:
    import klayout.db as kdb
except ImportError as error:
    print(f"clock_net_spacing: FAIL, no KLayout module: {error}", flush=True)
    os._exit(1)

USAGE = "usage: openroad -python clock_net_spacing.py DATABASE.odb ROUTER_DRC.rpt [MARKERS.tsv]"

# Kit rules in nm: name, space, and for the wide-metal rules the width that a
# line must exceed and the parallel run that must be exceeded
KIT_RULES = {
    "Metal1": [("M1.b", 180, 0, 0), ("M1.e", 220, 300, 1000), ("M1.f", 600, 10000, 10000)],
    "Metal2": [("M2.b", 210, 0, 0), ("M2.e", 240, 390, 1000), ("M2.f", 600, 10000, 10000)],
}

# Take in whole every shape within this reach of a marker, so that merged
# widths and parallel runs near the marker are complete
REACH = 5000
TILE = 10000
SHAPE_ORDER = ("wire", "patch", "via", "pin", "port", "obstruction", "special")


def fail(message):
    print(f"clock_net_spacing: FAIL, {message}", flush=True)
    os._exit(1)


def touches(first, second, margin=0):
    return (first[0] - margin <= second[2] and second[0] - margin <= first[2]
            and first[1] - margin <= second[3] and second[1] - margin <= first[3])


def gap(first, second):
    dx = max(0, second[0] - first[2], first[0] - second[2])
    dy = max(0, second[1] - first[3], first[1] - second[3])
    return dx, dy


def microns(value):
    return f"{value / 1000:.3f}"


def rect_text(rect):
    return "(" + " ".join(microns(value) for value in rect) + ")"


# Read the router's markers, refusing any line of another form
def read_markers(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    markers = []
    unparsed = []
    current = None
    box_pattern = re.compile(r"\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) "
                             r"on Layer (\S+)\s*$")
    for number, line in enumerate(lines, 1):
        kind = re.match(r"violation type: (.+?)\s*$", line)
        sources = re.match(r"\s*srcs:((?:\s+(?:net|inst):\S+)+)\s*$", line)
        box = box_pattern.match(line)
        if kind:
            current = {"type": kind.group(1), "line": number}
            markers.append(current)
        elif sources and current is not None and "sources" not in current:
            current["sources"] = [tuple(token.split(":", 1)) for token in sources.group(1).split()]
        elif box and current is not None and "sources" in current and "box" not in current:
            current["box"] = tuple(round(float(value) * 1000) for value in box.groups()[:4])
            current["layer"] = box.group(5)
        elif line.strip():
            unparsed.append((number, line.strip()))
    unparsed += [(marker["line"], "marker without sources or box") for marker in markers if "box" not in marker]
    return markers, unparsed


def transform_rect(transform, rect):
    corners = []
    for x, y in ((rect[0], rect[1]), (rect[2], rect[3])):
        point = odb.Point(x, y)
        transform.apply(point)
        corners.append((point.x(), point.y()))
    (x1, y1), (x2, y2) = corners
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


def via_rects(via, x, y, layer):
    return [(x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax())
            for box in via.getBoxes() if box.getTechLayer().getName() == layer]


# Routed shapes of a net's wire. The path iterator gives wires and vias with
# their widths and extensions but skips RECT patches, and the decoder's patch
# offsets are not readable from Python, so the patches are taken from the
# wire's raw data in decoding order.
def wire_shapes(net, layers):
    wire = net.getWire()
    if wire is None:
        return []
    shapes = []
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while iterator.getNextPath(path):
        tapered = path.rule is None and net.getNonDefaultRule() is not None
        while iterator.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                for layer in layers:
                    shapes += [(layer, rect, f"via {via.getName()}" + (" tapered" if tapered else ""))
                               for rect in via_rects(via, x, y, layer)]
            elif shape.getTechLayer().getName() in layers:
                rect = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                width = min(rect[2] - rect[0], rect[3] - rect[1])
                shapes.append((shape.getTechLayer().getName(), rect,
                               f"wire {microns(width)}" + (" tapered" if tapered else "")))

    # Pair each decoded patch with its raw offsets
    offsets = [tuple(wire.getData(index + step) for step in range(4))
               for index in range(wire.length()) if wire.getOpcode(index) & 0x1F == 14]
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    tapered = False
    patches = 0
    while True:
        code = decoder.next()
        if code == odb.dbWireDecoder.END_DECODE:
            break
        if code in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                    odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            tapered = net.getNonDefaultRule() is not None
        elif code == odb.dbWireDecoder.RULE:
            tapered = False
        elif code == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()[:2]
        elif code == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif code in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if code == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            layer = via.getTopLayer() if layer == via.getBottomLayer() else via.getBottomLayer()
        elif code == odb.dbWireDecoder.RECT:
            if point is None or patches >= len(offsets):
                fail(f"patch of net {net.getName()} without a point or offsets")
            x1, y1, x2, y2 = offsets[patches]
            patches += 1
            if layer.getName() in layers:
                shapes.append((layer.getName(), (point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2),
                               "patch" + (" tapered" if tapered else "")))
    if patches != len(offsets):
        fail(f"net {net.getName()} has {len(offsets)} patches in its data and {patches} decoded")
    return shapes


def special_shapes(net, layers):
    shapes = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                for layer in layers:
                    shapes += [(layer, rect, f"special via {via.getName()}") for rect in via_rects(via, x, y, layer)]
            elif box.getTechLayer().getName() in layers:
                shapes.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()),
                               "special wire"))
    return shapes


def port_shapes(net, layers):
    return [(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()),
             f"port {bterm.getName()}")
            for bterm in net.getBTerms() for bpin in bterm.getBPins() for box in bpin.getBoxes()
            if box.getTechLayer() is not None and box.getTechLayer().getName() in layers]


# Shapes of an instance that belong to no net: the master's obstructions and
# any unconnected pin, placed by the instance's transform
def cell_shapes(inst, layers):
    master = inst.getMaster()
    transform = inst.getTransform()
    for polygon in master.getPolygonObstructions():
        if polygon.getTechLayer().getName() in layers:
            fail(f"master {master.getName()} has polygon obstructions, not handled")
    shapes = [(box.getTechLayer().getName(),
               transform_rect(transform, (box.xMin(), box.yMin(), box.xMax(), box.yMax())),
               f"obstruction of {inst.getName()} ({master.getName()})")
              for box in master.getObstructions()
              if box.getTechLayer() is not None and box.getTechLayer().getName() in layers]
    for iterm in inst.getITerms():
        if iterm.getNet() is None:
            shapes += [(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()),
                        f"pin {inst.getName()}/{iterm.getMTerm().getName()} (no net)")
                       for layer, rect in iterm.getGeometries() if layer.getName() in layers]
    return shapes


class Windows:
    def __init__(self, markers):
        self.markers = markers
        self.tiles = {}
        for index, marker in enumerate(markers):
            box = marker["box"]
            for tile_x in range((box[0] - REACH) // TILE, (box[2] + REACH) // TILE + 1):
                for tile_y in range((box[1] - REACH) // TILE, (box[3] + REACH) // TILE + 1):
                    self.tiles.setdefault((tile_x, tile_y), set()).add(index)

    def near(self, rect):
        found = set()
        for tile_x in range(rect[0] // TILE, rect[2] // TILE + 1):
            for tile_y in range(rect[1] // TILE, rect[3] // TILE + 1):
                found |= self.tiles.get((tile_x, tile_y), set())
        return [index for index in found if touches(self.markers[index]["box"], rect, REACH)]


# Clock tree leaves carry no non-default rule but are clock nets all the same
def source_kind(database_object, kind):
    if kind == "inst":
        return "cell"
    if database_object.getSigType() in ("POWER", "GROUND"):
        return "supply"
    if database_object.getNonDefaultRule() is not None or database_object.getSigType() == "CLOCK":
        return "clock"
    return "signal"


KIND_ORDER = ("clock", "signal", "supply", "cell")


def marker_class(marker):
    kinds = [source["kind"] for source in marker["resolved"]]
    if len(kinds) == 1:
        return f"{kinds[0]}-itself"
    return "-".join(kinds)


def segment_box(edge):
    return (min(edge.p1.x, edge.p2.x), min(edge.p1.y, edge.p2.y),
            max(edge.p1.x, edge.p2.x), max(edge.p1.y, edge.p2.y))


# Between-box, distance and parallel run of two axis-parallel edges
def edge_geometry(pair):
    first, second = segment_box(pair.first), segment_box(pair.second)
    dx, dy = gap(first, second)
    between = []
    for axis in (0, 1):
        low = max(first[axis], second[axis])
        high = min(first[axis + 2], second[axis + 2])
        between.append((min(low, high), max(low, high)))
    box = (between[0][0], between[1][0], between[0][1], between[1][1])
    horizontal = first[1] == first[3] and second[1] == second[3]
    vertical = first[0] == first[2] and second[0] == second[2]
    if horizontal:
        run = min(first[2], second[2]) - max(first[0], second[0])
    elif vertical:
        run = min(first[3], second[3]) - max(first[1], second[1])
    else:
        run = None
    return math.hypot(dx, dy), run, box


def owner(edge, shapes, around):
    segment = segment_box(edge)
    clipped = (max(segment[0], around[0]), max(segment[1], around[1]),
               min(segment[2], around[2]), min(segment[3], around[3]))
    if clipped[0] > clipped[2] or clipped[1] > clipped[3]:
        clipped = segment
    middle = ((clipped[0] + clipped[2]) / 2, (clipped[1] + clipped[3]) / 2)
    candidates = []
    for rect, description in shapes:
        on_x = middle[0] in (rect[0], rect[2]) and rect[1] <= middle[1] <= rect[3]
        on_y = middle[1] in (rect[1], rect[3]) and rect[0] <= middle[0] <= rect[2]
        if on_x or on_y:
            rank = SHAPE_ORDER.index(description.split()[0])
            candidates.append((rank, rect[2] - rect[0] + rect[3] - rect[1], rect, description))
    if not candidates:
        return None
    _, _, rect, description = min(candidates)
    return rect, description


def region(shapes):
    return kdb.Region([kdb.Box(*rect) for rect, _ in shapes])


# Run the kit's own spacing checks in the form of the kit's deck on the
# marker's two sources, near the marker
def kit_checks(union, rules, limit, box):
    results = []
    for name, value, width, run in rules:
        space = limit if limit is not None else value
        if width == 0:
            pairs = union.space_check(space, False, kdb.Region.Euclidian)
        else:
            wide = union.sized(-(width // 2)).sized(width // 2)
            pairs = union.separation_check(wide, space, False, kdb.Region.Euclidian, None, run + 1, None)
        near = [edge_geometry(pair) for pair in pairs.each()]
        results.append((name, value, [item for item in near if touches(item[2], box)]))
    return results


def measure(marker, search):
    layer = marker["layer"]
    box = marker["box"]
    sources = marker["resolved"]
    shape_lists = [[(rect, description) for rect, description in source["shapes"]
                    if touches(rect, box, REACH)] for source in sources]
    if any(not shapes for shapes in shape_lists):
        return "no shapes of a source near it"
    regions = [region(shapes).merged() for shapes in shape_lists]
    if len(sources) == 1:
        pairs = regions[0].space_check(search, True, kdb.Region.Euclidian)
        union = regions[0]
    else:
        pairs = regions[0].separation_check(regions[1], search, True, kdb.Region.Euclidian)
        union = (regions[0] + regions[1]).merged()

    # Prefer the closest pair whose gap lies across the marker's box over
    # one that only meets its edge
    found = []
    for pair in pairs.each():
        distance, run, between = edge_geometry(pair)
        if touches(between, box):
            across = min(between[2], box[2]) > max(between[0], box[0]) \
                and min(between[3], box[3]) > max(between[1], box[1])
            found.append((not across, distance, -(run if run is not None else -math.inf), pair, run, between))
    if not found:
        return f"no pair of shapes closer than {microns(search)} um at its box"
    _, distance, _, pair, run, between = min(found, key=lambda item: item[:3])

    # Name the shapes at the two edges
    second_shapes = shape_lists[1] if len(sources) == 2 else shape_lists[0]
    around = (max(between[0], box[0]), max(between[1], box[1]), min(between[2], box[2]), min(between[3], box[3]))
    if around[0] > around[2] or around[1] > around[3]:
        around = between
    first_owner = owner(pair.first, shape_lists[0], around)
    second_owner = owner(pair.second, second_shapes, around)
    if first_owner is None or second_owner is None:
        return "an edge that no shape of its source carries"
    if len(sources) == 1:
        polygons = [polygon for polygon in regions[0].each()]
        touching = [index for index, polygon in enumerate(polygons)
                    for edge in (pair.first, pair.second)
                    if kdb.Edges([edge]).interacting(kdb.Region(polygon)).count() > 0]
        geometry = "notch" if len(set(touching)) == 1 else "space"
    else:
        geometry = "run" if run is not None and run > 0 else "corner"

    # Judge against the kit: the rule that applies to this pair, and the
    # deck-form checks with the kit's own values
    rules = KIT_RULES[layer]
    applying = kit_checks(union, rules, search, between)
    kit_name, kit_value = rules[0][:2]
    for name, value, near in applying[1:]:
        if any(abs(item[0] - distance) < 1 for item in near) and value > kit_value:
            kit_name, kit_value = name, value
    flagged = [name for name, _, near in kit_checks(union, rules, None, box) if near]

    marker.update({"distance": distance, "run": run, "geometry": geometry, "first_shape": first_owner,
                   "second_shape": second_owner, "kit_name": kit_name, "kit": kit_value, "flagged": flagged})
    return None


def main():
    arguments = [argument for argument in sys.argv[1:] if not argument.startswith("-")]
    if len(arguments) not in (2, 3):
        fail(USAGE)
    database_path, report_path = arguments[:2]

    # Read the markers
    markers, unparsed = read_markers(report_path)
    print(f"clock_net_spacing: {len(markers)} markers in {report_path}, {len(unparsed)} unparsed lines", flush=True)
    if not markers:
        fail(f"no marker in {report_path}")
    markers = [marker for marker in markers if "box" in marker]

    # Load the database
    print(f"clock_net_spacing: reading {database_path}", flush=True)
    if not os.path.isfile(database_path):
        fail(f"no database {database_path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    if database.getChip() is None:
        fail(f"no design in {database_path}")
    block = database.getChip().getBlock()
    tech = database.getTech()
    if block.getDbUnitsPerMicron() != 1000:
        fail(f"{block.getDbUnitsPerMicron()} database units per um, the rules here are in nm")
    layers = sorted({marker["layer"] for marker in markers})

    # Resolve the sources
    unmatched = []
    objects = {}
    for marker in markers:
        marker["resolved"] = []
        for kind, name in marker["sources"]:
            if (kind, name) not in objects:
                objects[(kind, name)] = block.findNet(name) if kind == "net" else block.findInst(name)
            found = objects[(kind, name)]
            if found is None:
                unmatched.append((marker, f"no {kind} {name} in the database"))
                break
            marker["resolved"].append({"kind": source_kind(found, kind), "name": name, "object": found,
                                       "key": (kind, name), "shapes": []})
        else:
            marker["resolved"].sort(key=lambda source: KIND_ORDER.index(source["kind"]))
            if marker["type"] != "Metal Spacing" or marker["layer"] not in KIT_RULES \
                    or len(marker["resolved"]) not in (1, 2):
                unmatched.append((marker, f"{marker['type']} on {marker['layer']} is not judged here"))
    judged = [marker for marker in markers if not any(marker is item for item, _ in unmatched)]

    # Collect the shapes of every source near the markers that name it
    windows = Windows(judged)
    named = {}
    for index, marker in enumerate(judged):
        for source in marker["resolved"]:
            named.setdefault(source["key"], set()).add(index)

    def deliver(key, shapes):
        count = 0
        for layer, rect, description in shapes:
            for index in windows.near(rect):
                marker = judged[index]
                if index in named.get(key, ()) and marker["layer"] == layer:
                    for source in marker["resolved"]:
                        if source["key"] == key:
                            source["shapes"].append((rect, description))
                            count += 1
        return count

    delivered = 0
    for kind, name in named:
        found = objects[(kind, name)]
        if kind == "inst":
            delivered += deliver((kind, name), cell_shapes(found, layers))
            continue
        delivered += deliver((kind, name), special_shapes(found, layers) + port_shapes(found, layers))
        if found.getSigType() not in ("POWER", "GROUND"):
            delivered += deliver((kind, name), wire_shapes(found, layers))
    print(f"clock_net_spacing: {len(named)} sources, {delivered} wire, patch, via, port and cell shapes near "
          f"their markers", flush=True)

    # Take the pins from the instances near any marker
    pins = 0
    nets = {name for kind, name in named if kind == "net"}
    for inst in block.getInsts():
        bounds = inst.getBBox()
        if not windows.near((bounds.xMin(), bounds.yMin(), bounds.xMax(), bounds.yMax())):
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getName() not in nets:
                continue
            shapes = [(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()),
                       f"pin {inst.getName()}/{iterm.getMTerm().getName()}")
                      for layer, rect in iterm.getGeometries() if layer.getName() in layers]
            pins += deliver(("net", net.getName()), shapes)
    print(f"clock_net_spacing: {pins} pin shapes near their markers", flush=True)

    # Measure every marker
    searches = {}
    for layer in layers:
        layer_rules = [rule.getLayerRule(tech.findLayer(layer)) for rule in block.getNonDefaultRules()]
        spacings = [layer_rule.getSpacing() for layer_rule in layer_rules if layer_rule is not None]
        searches[layer] = max(spacings or [rule[1] for rule in KIT_RULES.get(layer, [])])
    print(f"clock_net_spacing: searching pairs closer than " +
          ", ".join(f"{microns(value)} um on {layer}" for layer, value in searches.items()), flush=True)
    for count, marker in enumerate(judged, 1):
        reason = measure(marker, searches[marker["layer"]])
        if reason:
            unmatched.append((marker, reason))
        rules = []
        marker["ndr_names"] = []
        for source in marker["resolved"]:
            net = source["object"]
            rule = net.getNonDefaultRule() if source["key"][0] == "net" else None
            marker["ndr_names"].append(rule.getName() if rule is not None else "-")
            layer_rule = rule.getLayerRule(tech.findLayer(marker["layer"])) if rule is not None else None
            if layer_rule is not None:
                rules.append(layer_rule.getSpacing())
        marker["ndr"] = max(rules) if rules else None
        marker["class"] = marker_class(marker)
        if count % 50 == 0 or count == len(judged):
            print(f"clock_net_spacing: measured {count} of {len(judged)} markers", flush=True)

    # Write the table of markers
    measured = [marker for marker in judged if "distance" in marker]
    if len(arguments) == 3:
        with open(arguments[2], "w") as stream:
            stream.write("\t".join(["class", "layer", "x_um", "y_um", "box_um", "source_1", "source_2", "shape_1",
                                    "rect_1_um", "shape_2", "rect_2_um", "geometry", "distance_um",
                                    "parallel_run_um", "kit_rule", "kit_um", "non_default_rules", "ndr_um",
                                    "kit_checks_failed"]) + "\n")
            for marker in sorted(measured, key=lambda marker: (marker["class"], marker["box"][0], marker["box"][1])):
                box = marker["box"]
                names = [source["name"] for source in marker["resolved"]]
                fields = [marker["class"], marker["layer"], f"{(box[0] + box[2]) / 2000:.3f}",
                          f"{(box[1] + box[3]) / 2000:.3f}", f"{microns(box[2] - box[0])}x{microns(box[3] - box[1])}",
                          names[0], names[-1], marker["first_shape"][1], rect_text(marker["first_shape"][0]),
                          marker["second_shape"][1], rect_text(marker["second_shape"][0]), marker["geometry"],
                          microns(marker["distance"]), microns(marker["run"]) if marker["run"] is not None else "-",
                          marker["kit_name"], microns(marker["kit"]), "/".join(marker["ndr_names"]),
                          microns(marker["ndr"]) if marker["ndr"] else "-", ",".join(marker["flagged"]) or "-"]
                stream.write("\t".join(fields) + "\n")
        print(f"clock_net_spacing: wrote {arguments[2]}", flush=True)

    # Summarize by class
    classes = sorted({marker["class"] for marker in judged})
    for name in classes:
        members = [marker for marker in judged if marker["class"] == name]
        done = [marker for marker in members if "distance" in marker]
        if not done:
            print(f"clock_net_spacing: {name}: {len(members)} markers, none measured", flush=True)
            continue
        closest = min(done, key=lambda marker: marker["distance"])
        rules = sorted({(marker["kit_name"], marker["kit"]) for marker in done})
        ndr = sorted({marker["ndr"] for marker in done if marker["ndr"]})
        print(f"clock_net_spacing: {name}: {len(members)} markers on {closest['layer']}, {len(done)} measured, "
              f"{microns(closest['distance'])} to {microns(max(marker['distance'] for marker in done))} um "
              f"(least {closest['geometry']}), kit rule "
              f"{', '.join(f'{rule} {microns(value)}' for rule, value in rules)} um, "
              f"non-default rule {', '.join(microns(value) for value in ndr) or '-'} um", flush=True)

    # Judge
    below = [marker for marker in measured if marker["distance"] < marker["kit"] or marker["flagged"]]
    problems = []
    if unparsed:
        number, line = unparsed[0]
        problems.append(f"{len(unparsed)} unparsed report lines, such as line {number}: {line[:100]}")
    if unmatched:
        marker, reason = unmatched[0]
        problems.append(f"{len(unmatched)} markers not measured, such as "
                        f"{' '.join(':'.join(source) for source in marker['sources'])} on {marker.get('layer')} "
                        f"at {rect_text(marker['box']) if 'box' in marker else '-'}: {reason}")
    if below:
        marker = below[0]
        problems.append(f"{len(below)} markers below the kit's rule, such as "
                        f"{' '.join(':'.join(source) for source in marker['sources'])} at {rect_text(marker['box'])}: "
                        f"{microns(marker['distance'])} um against {marker['kit_name']} {microns(marker['kit'])} um"
                        + (f", flagged by {','.join(marker['flagged'])}" if marker["flagged"] else ""))
    if problems:
        fail("; ".join(problems))
    print(f"clock_net_spacing: PASS, {len(measured)} markers measured, none below the kit's rule", flush=True)


main()
