# Placed design against the floorplan and scan targets

import os
import re
import sys

import odb
from openroad import Design, Tech

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "floorplan"))
import outline  # noqa: E402

failures = []


def report(name, passed, detail):
    print("%s %-18s %s" % ("PASS" if passed else "FAIL", name, detail), flush=True)
    if not passed:
        failures.append(name)


def microns(value):
    return value / dbu


def overlaps(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def plain(name):
    return name.replace("\\", "")


path = os.environ["CHECK_ODB"]
print("check_placed: reading %s" % path, flush=True)
tech = Tech()
design = Design(tech)
design.readDb(path)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().getType() == "BLOCK"]
cells = [inst for inst in insts if inst.getMaster().getType() != "BLOCK"]
spare_name = re.compile(r"spare_(c\d+)_\w+$")
spares = [inst for inst in cells if spare_name.match(inst.getName())]

# Outline and utilization
expected = outline.from_environment()
core_box = tuple(round(microns(value), 3) for value in (core.xMin(), core.yMin(), core.xMax(), core.yMax()))
report("outline", core_box == tuple(expected["core"]),
       "core %s um, settings give %s" % (core_box, tuple(expected["core"])))
aspect = (core.xMax() - core.xMin()) / (core.yMax() - core.yMin())
report("aspect", abs(aspect - float(os.environ["OUTLINE_ASPECT"])) < 0.02, "%.3f" % aspect)
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in cells) / dbu ** 2
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in macros) / dbu ** 2
core_area = (core.xMax() - core.xMin()) * (core.yMax() - core.yMin()) / dbu ** 2
utilization = (cell_area + macro_area) / core_area
limit = float(os.environ["OUTLINE_UTILIZATION"])
report("utilization", utilization <= limit,
       "%.1f%% of the core (cells %.0f um2, macros %.0f um2), limit %.0f%%" %
       (100 * utilization, cell_area, macro_area, 100 * limit))

# Placement status
unplaced = [inst.getName() for inst in insts if not inst.isPlaced()]
report("placed", not unplaced, "%d unplaced instances %s" % (len(unplaced), unplaced[:3]))

# Macro rows: bank v = 4 x slot + rx
sram = os.environ["SRAM_NAME"]
banks = {}
for inst in macros:
    match = re.search(r"g_bank\\?\[(\d+)\\?\]", inst.getName())
    if inst.getMaster().getName() == sram and match:
        banks[int(match.group(1))] = inst
report("macro count", sorted(banks) == list(range(12)) and len(macros) == 12,
       "%d macros, banks %s" % (len(macros), sorted(banks)))

grid = tech.getDB().getTech().getManufacturingGrid()
gap = float(os.environ["MACRO_GAP_UM"])
halo = float(os.environ["MACRO_HALO_UM"])
middle = (core.xMin() + core.xMax()) / 2
problems = []
for v, inst in sorted(banks.items()):
    slot, rx = divmod(v, 4)
    box = inst.getBBox()
    north = rx < 2
    west = rx % 2 == 0
    name = "bank %d" % v
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        problems.append("%s is %s" % (name, inst.getPlacementStatus()))
    if box.xMin() < core.xMin() or box.xMax() > core.xMax() or box.yMin() < core.yMin() or box.yMax() > core.yMax():
        problems.append("%s leaves the core" % name)
    if box.xMin() % grid or box.yMin() % grid:
        problems.append("%s is off the manufacturing grid" % name)
    if north and box.yMax() != core.yMax() or not north and box.yMin() != core.yMin():
        problems.append("%s is not against the %s edge" % (name, "north" if north else "south"))
    if west != (box.xMax() < middle):
        problems.append("%s is on the wrong half" % name)
    if inst.getOrient() != ("R0" if north else "MX"):
        problems.append("%s is %s" % (name, inst.getOrient()))

    # DR-8: every signal pin lies on the edge that faces the band
    edge = box.yMin() if north else box.yMax()
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        if max(abs(pin.yMin() - edge), abs(pin.yMax() - edge)) > dbu:
            problems.append("%s pin %s faces away from the band" % (name, iterm.getMTerm().getName()))
            break
for other in macros:
    for inst in macros:
        if inst != other and inst.getName() < other.getName() and overlaps(inst.getBBox(), other.getBBox()):
            problems.append("%s overlaps %s" % (inst.getName(), other.getName()))

# Slots from the middle outward with the gap between them
for rx in range(4):
    row = [banks[4 * slot + rx].getBBox() for slot in range(3)]
    west = rx % 2 == 0
    for slot in range(2):
        inner, outer = row[slot], row[slot + 1]
        spacing = inner.xMin() - outer.xMax() if west else outer.xMin() - inner.xMax()
        if spacing < gap * dbu:
            problems.append("rx %d slots %d and %d are %.2f um apart" % (rx, slot, slot + 1, microns(spacing)))
    end = row[2].xMin() == core.xMin() if west else row[2].xMax() == core.xMax()
    if not end:
        problems.append("rx %d slot 2 is not flush with the %s end" % (rx, "west" if west else "east"))
report("macros", not problems, "; ".join(problems[:6]) or "12 banks in four rows of three, pins facing the band")

# Keep-outs: a blockage over each gap and pin edge's halo, and once the
# cells are legalized none inside them or on a macro
legal = os.environ.get("CHECK_LEGAL", "0") == "1"
keep_outs = []
for v, inst in banks.items():
    box = inst.getBBox()
    if v % 4 < 2:
        keep_outs.append(odb.Rect(box.xMin(), box.yMin() - int(halo * dbu), box.xMax(), box.yMin()))
    else:
        keep_outs.append(odb.Rect(box.xMin(), box.yMax(), box.xMax(), box.yMax() + int(halo * dbu)))
for rx in range(4):
    row = sorted((banks[4 * slot + rx].getBBox() for slot in range(3)), key=lambda box: box.xMin())
    for left, right in zip(row, row[1:]):
        if rx < 2:
            keep_outs.append(odb.Rect(left.xMax(), left.yMin() - int(halo * dbu), right.xMin(), core.yMax()))
        else:
            keep_outs.append(odb.Rect(left.xMax(), core.yMin(), right.xMin(), left.yMax() + int(halo * dbu)))
covered = 0
for area in keep_outs:
    blocked = sum((min(area.xMax(), b.getBBox().xMax()) - max(area.xMin(), b.getBBox().xMin())) *
                  (min(area.yMax(), b.getBBox().yMax()) - max(area.yMin(), b.getBBox().yMin()))
                  for b in block.getBlockages() if overlaps(area, b.getBBox()))
    covered += blocked >= (area.xMax() - area.xMin()) * (area.yMax() - area.yMin())
report("keep-outs", covered == len(keep_outs), "%d of %d halos and gaps under a blockage" % (covered, len(keep_outs)))
if legal:
    forbidden = keep_outs + [inst.getBBox() for inst in macros]
    intruders = [plain(inst.getName()) for inst in cells if any(overlaps(inst.getBBox(), area) for area in forbidden)]
    report("cells outside", not intruders, "%d cells in a keep-out or macro %s" % (len(intruders), intruders[:3]))

# Pin sides
sides = {"north": [], "south": [], "west": [], "east": []}
wrong = []
supply = []
for bterm in block.getBTerms():
    name = bterm.getName()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.yMax() == die.yMax() and box.yMin() == die.yMin():
                side = "west" if box.xMin() == die.xMin() else "east"
            elif box.yMax() == die.yMax():
                side = "north"
            elif box.yMin() == die.yMin():
                side = "south"
            elif box.xMin() == die.xMin():
                side = "west"
            elif box.xMax() == die.xMax():
                side = "east"
            else:
                side = "inside"
            if bterm.getSigType() in ("POWER", "GROUND"):
                supply.append((name, side, box))
                continue
            want = "north" if name.startswith("in_") else "south" if name.startswith("out_") else "west"
            layer = box.getTechLayer().getName()
            if side != want or layer not in ("Metal2", "Metal3", "Metal4", "Metal5"):
                wrong.append("%s on %s %s" % (name, side, layer))
            if side in sides:
                sides[side].append(name)
    if not bterm.getBPins():
        wrong.append("%s has no pin" % name)
report("pin sides", not wrong, "%d north, %d south, %d west %s" %
       (len(sides["north"]), len(sides["south"]), len(sides["west"]), wrong[:4]))

# Supply taps: TopMetal1 on the long edges at 1/6, 1/2 and 5/6
tap_problems = []
length = die.xMax() - die.xMin()
for net in ("VDD", "VSS"):
    for side in ("north", "south"):
        places = sorted((box.xMin() + box.xMax()) / 2 for name, where, box in supply
                        if name == net and where == side and box.getTechLayer().getName() == "TopMetal1")
        targets = [die.xMin() + length * sixths / 6 for sixths in (1, 3, 5)]
        if len(places) != 3 or any(abs(place - target) > 20 * dbu for place, target in zip(places, targets)):
            tap_problems.append("%s %s taps at %s" % (net, side, [round(microns(place), 1) for place in places]))
others = [name for name, where, box in supply if box.getTechLayer().getName() != "TopMetal1"]
report("supply taps", not tap_problems and not others, "; ".join(tap_problems) or "three TopMetal1 taps per rail on each long edge")

# Supplies: every supply pin on its net, and the grid whole
loose = []
for inst in insts:
    for iterm in inst.getITerms():
        kind = iterm.getSigType()
        if kind not in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        if net is None or net.getSigType() != kind:
            loose.append("%s/%s" % (inst.getName(), iterm.getMTerm().getName()))
report("supply pins", not loose, "%d unconnected %s" % (len(loose), loose[:3]))
def tcl_passes(command):
    # evalTclString hands back a Tcl error as its result, so catch it in Tcl
    return design.evalTclString("catch {%s} message" % command) == "0"


# Before legalization the cells are off the rails, so judge the grid and the
# macros alone then.
for net in ("VDD", "VSS"):
    error_file = os.path.join(os.environ["REPORTS_DIR"], "grid_%s.rpt" % net)
    scope = "" if legal else " -floorplanning"
    report("grid %s" % net, tcl_passes("check_power_grid -net %s -error_file %s%s" % (net, error_file, scope)),
           "check_power_grid%s" % scope)

# Routing layers: signals up to Metal5, nothing on TopMetal2
report("routing layers", os.environ.get("MIN_ROUTING_LAYER") == "Metal2" and os.environ.get("MAX_ROUTING_LAYER") == "Metal5",
       "MIN_ROUTING_LAYER %s, MAX_ROUTING_LAYER %s" % (os.environ.get("MIN_ROUTING_LAYER"), os.environ.get("MAX_ROUTING_LAYER")))
topmetal2 = 0
for net in block.getNets():
    for swire in net.getSWires():
        topmetal2 += sum(1 for box in swire.getWires() if not box.isVia() and box.getTechLayer().getName() == "TopMetal2")
        for box in swire.getWires():
            via = box.getTechVia() or box.getBlockVia() if box.isVia() else None
            topmetal2 += via is not None and via.getTopLayer().getName() == "TopMetal2"
    wire = net.getWire()
    if wire is not None:
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getName() in ("TopMetal2", "TopVia2"):
                topmetal2 += 1
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        topmetal2 += sum(1 for box in bpin.getBoxes() if box.getTechLayer().getName() == "TopMetal2")
report("no TopMetal2", topmetal2 == 0, "%d shapes" % topmetal2)


# Scan: trace each chain from scan_in through SCD and Q to scan_out
def is_buffer(inst):
    return inst.getMaster().getName().startswith("sg13g2_buf_")


def loads_through_buffers(net):
    found = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if is_buffer(inst) and iterm.getMTerm().getName() == "A":
            found += loads_through_buffers(inst.findITerm("X").getNet())
        else:
            found.append(iterm)
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found.append(bterm)
    return found


def chain_loads(net):
    loads = []
    for load in loads_through_buffers(net):
        if isinstance(load, odb.dbBTerm):
            if load.getName().startswith("scan_out["):
                loads.append(load)
        elif load.getMTerm().getName() == "SCD":
            loads.append(load)
    return loads


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def clock_group(inst):
    net = inst.findITerm("CLK").getNet()
    while net is not None:
        source = driver(net)
        if source is None:
            return None
        name = plain(source.getName())
        master = source.getMaster().getName()
        if is_buffer(source):
            net = source.findITerm("A").getNet()
        elif master.startswith("sg13g2_slgcp"):
            net = source.findITerm("CLK").getNet()
        elif name == "u_apb_clock_mux.u_shift_mux":
            return 0
        else:
            match = re.match(r"g_core_clock\[(\d+)\]\.u_core_clock_mux\.u_shift_mux$", name)
            return int(match.group(1)) if match else None
    return None


scan_flops = [inst for inst in cells if inst.getMaster().getName().startswith("sg13g2_sdf")
              and not spare_name.match(inst.getName())]
chain_count = int(os.environ["SCAN_GROUPS"]) * int(os.environ["SCAN_CHAINS_PER_GROUP"])
lengths = []
chain_problems = []
visited = set()
for index in range(chain_count):
    port = block.findBTerm("scan_in[%d]" % index)
    group = index // int(os.environ["SCAN_CHAINS_PER_GROUP"])
    net = port.getNet() if port else None
    chain = []
    while net is not None:
        loads = chain_loads(net)
        ends = [load for load in loads if isinstance(load, odb.dbBTerm)]
        if ends:
            if ends[0].getName() != "scan_out[%d]" % index:
                chain_problems.append("chain %d ends on %s" % (index, ends[0].getName()))
            break
        if len(loads) != 1:
            chain_problems.append("chain %d forks or stops after %d registers" % (index, len(chain)))
            break
        inst = loads[0].getInst()
        if inst.getName() in visited:
            chain_problems.append("chain %d loops at %s" % (index, inst.getName()))
            break
        visited.add(inst.getName())
        chain.append(inst)
        net = inst.findITerm("Q").getNet()
    lengths.append(len(chain))
    groups = {clock_group(inst) for inst in chain}
    if groups != {group}:
        chain_problems.append("chain %d runs on groups %s, not %d" % (index, sorted(groups, key=str), group))
    if chain and "stage1_q" in chain[-1].getName():
        chain_problems.append("chain %d ends on the synchronizer stage %s" % (index, plain(chain[-1].getName())))
    for inst in chain:
        source = inst.findITerm("SCE").getNet()
        while source is not None and driver(source) is not None and is_buffer(driver(source)):
            source = driver(source).findITerm("A").getNet()
        if source is None or not any(bterm.getName() == "scan_en" for bterm in source.getBTerms()):
            chain_problems.append("chain %d register %s has no scan enable" % (index, plain(inst.getName())))
            break
stray = [plain(inst.getName()) for inst in scan_flops if inst.getName() not in visited]
if stray:
    chain_problems.append("%d scan registers outside every chain %s" % (len(stray), stray[:3]))
spread = (max(lengths) - min(lengths)) / max(lengths) if lengths and max(lengths) else 1.0
report("scan chains", not chain_problems and len(lengths) == chain_count,
       "; ".join(chain_problems[:4]) or "%d chains, %d registers" % (chain_count, sum(lengths)))
report("chain lengths", spread <= 0.05, "%s, spread %.1f%%" % (lengths, 100 * spread))

# Spare clusters: fixed, inputs tied within the cluster, outputs open, and
# every other cell within the spare reach of a cluster
clusters = {}
spare_problems = []
for inst in spares:
    clusters.setdefault(spare_name.match(inst.getName()).group(1), []).append(inst)
    if inst.getPlacementStatus() != "FIRM":
        spare_problems.append("%s is %s" % (inst.getName(), inst.getPlacementStatus()))
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        if iterm.isInputSignal():
            source = driver(net) if net is not None else None
            home = spare_name.match(source.getName()) if source is not None else None
            if home is None or not source.getMaster().getName().startswith("sg13g2_tie") \
                    or home.group(1) != spare_name.match(inst.getName()).group(1):
                spare_problems.append("%s/%s is not tied in its cluster" % (inst.getName(), iterm.getMTerm().getName()))
        elif iterm.isOutputSignal() and net is not None and not inst.getMaster().getName().startswith("sg13g2_tie"):
            spare_problems.append("%s/%s drives %s" % (inst.getName(), iterm.getMTerm().getName(), net.getName()))
centres = []
for members in clusters.values():
    centres.append((sum((inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 for inst in members) / len(members),
                    sum((inst.getBBox().yMin() + inst.getBBox().yMax()) / 2 for inst in members) / len(members)))
reach = 0.0
farthest = None
if centres:
    for inst in cells:
        if spare_name.match(inst.getName()) or not inst.isPlaced():
            continue
        box = inst.getBBox()
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        distance = min(((x - cx) ** 2 + (y - cy) ** 2) ** 0.5 for cx, cy in centres)
        if distance > reach:
            reach, farthest = distance, inst.getName()
spare_reach = float(os.environ["SPARE_REACH_UM"])
report("spare cells", centres and not spare_problems,
       "; ".join(spare_problems[:4]) or "%d clusters, %d cells" % (len(centres), len(spares)))
# Global placement leaves cells over the macros, so the reach is judged
# once they are legal
if legal:
    report("spare reach", centres and microns(reach) <= spare_reach,
           "farthest cell %.1f um from a cluster (%s), limit %.0f um" % (microns(reach), plain(str(farthest)), spare_reach))
else:
    print("NOTE spare reach         not judged before legalization: farthest cell %.1f um from a cluster" % microns(reach), flush=True)

# Legal placement once the cells are legalized
if legal:
    report("legal placement", tcl_passes("check_placement -verbose"), "check_placement")

if failures:
    print("check_placed: FAILED %s" % ", ".join(failures), flush=True)
    sys.exit(1)
print("check_placed: all checks pass", flush=True)
