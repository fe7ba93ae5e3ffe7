# Spare cell list for the hand-off

import argparse
import math
import os
import re
import sys

import odb

SPARE_NAME = re.compile(r"spare_c(\d+)_([a-z]+\d+)$")
TIE_MASTERS = ("sg13g2_tielo", "sg13g2_tiehi")

failures = []


def report(name, passed, detail):
    print("spare_cells: %s %-12s %s" % ("PASS" if passed else "FAIL", name, detail), flush=True)
    if not passed:
        failures.append(name)


def read_block(path):
    print("spare_cells: reading %s" % path, flush=True)
    if not os.path.isfile(path):
        sys.exit("spare_cells: FAIL, %s does not exist" % path)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    if db.getChip() is None or db.getChip().getBlock() is None:
        sys.exit("spare_cells: FAIL, %s holds no block" % path)
    return db.getChip().getBlock()


def spare_cells(block):
    return {inst.getName(): inst for inst in block.getInsts() if inst.getName().startswith("spare_")}


def placement(inst):
    x, y = inst.getLocation()
    return (inst.getMaster().getName(), x, y, inst.getOrient(), inst.getPlacementStatus())


def listed(problems):
    more = " and %d more" % (len(problems) - 6) if len(problems) > 6 else ""
    return "; ".join(problems[:6]) + more


def driver(net):
    sources = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    return sources[0].getInst() if len(sources) == 1 and not net.getBTerms() else None


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


parser = argparse.ArgumentParser(prog="spare_cells.py")
parser.add_argument("final", help="routed database, 6_final.odb")
parser.add_argument("floorplan", help="floorplan database of the same variant, 2_floorplan.odb")
parser.add_argument("output", help="spare cell list to write")
parser.add_argument("--reach", type=float, default=None,
                    help="largest distance in um from a cell to a cluster centre (default SPARE_REACH_UM)")
parser.add_argument("--used", action="append", default=[],
                    help="a spare that a metal change has taken, listed but exempt from the tie check")
arguments = parser.parse_args(sys.argv[1:])
reach_limit = arguments.reach
if reach_limit is None:
    if not os.environ.get("SPARE_REACH_UM"):
        sys.exit("spare_cells: FAIL, no reach given (--reach or SPARE_REACH_UM)")
    reach_limit = float(os.environ["SPARE_REACH_UM"])

# Remove an old list first, so that a failed check leaves none behind
if os.path.exists(arguments.output):
    os.remove(arguments.output)

block = read_block(arguments.final)
reference = read_block(arguments.floorplan)
dbu = block.getDbUnitsPerMicron()
final_spares = spare_cells(block)
floorplan_spares = spare_cells(reference)

# Compare the spares with the floorplan's
problems = []
if not floorplan_spares:
    problems.append("the floorplan database holds no spare cell")
for name in sorted(set(floorplan_spares) - set(final_spares)):
    problems.append("%s removed" % name)
for name in sorted(set(final_spares) - set(floorplan_spares)):
    problems.append("%s added" % name)
for name in sorted(set(final_spares) & set(floorplan_spares)):
    was = placement(floorplan_spares[name])
    now = placement(final_spares[name])
    if was[0] != now[0]:
        problems.append("%s resized from %s to %s" % (name, was[0], now[0]))
    if was[1:4] != now[1:4]:
        problems.append("%s moved from (%.3f, %.3f) %s to (%.3f, %.3f) %s" %
                        (name, was[1] / dbu, was[2] / dbu, was[3], now[1] / dbu, now[2] / dbu, now[3]))
    if now[4] != "FIRM":
        problems.append("%s is %s, not FIRM" % (name, now[4]))
for name in sorted(final_spares):
    if not SPARE_NAME.match(name):
        problems.append("%s does not name a cluster and a kind" % name)
for name in arguments.used:
    if name not in final_spares:
        problems.append("used spare %s is not in the database" % name)
report("placement", not problems, listed(problems) if problems else
       "%d spare cells as placed in the floorplan, all FIRM" % len(final_spares))

# Group the cells by cluster
clusters = {}
for name, inst in final_spares.items():
    match = SPARE_NAME.match(name)
    if match:
        clusters.setdefault("c" + match.group(1), []).append(inst)
kinds = {cluster: sorted(SPARE_NAME.match(inst.getName()).group(2) for inst in members)
         for cluster, members in clusters.items()}
mixes = {tuple(kind) for kind in kinds.values()}
report("clusters", len(mixes) == 1,
       "%d clusters of %d cells each" % (len(clusters), len(next(iter(mixes)))) if len(mixes) == 1
       else "%d different mixes of kinds, for example %s" % (len(mixes), sorted(mixes)[:2]))

# Check the ties and the open outputs
problems = []
used = set(arguments.used)
for name, inst in sorted(final_spares.items()):
    match = SPARE_NAME.match(name)
    if not match or name in used:
        continue
    is_tie = inst.getMaster().getName() in TIE_MASTERS
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = "%s/%s" % (name, iterm.getMTerm().getName())
        net = iterm.getNet()
        if iterm.isInputSignal():
            source = driver(net) if net is not None else None
            home = SPARE_NAME.match(source.getName()) if source is not None else None
            if net is None:
                problems.append("%s is open" % pin)
            elif home is None or source.getMaster().getName() not in TIE_MASTERS or home.group(1) != match.group(1):
                problems.append("%s is on %s, not on a tie cell of its cluster" % (pin, net.getName()))
        elif iterm.isOutputSignal() and is_tie:
            if net is None:
                continue
            # a taken spare may keep an input on its own cluster's tie, where
            # it stands in for a smaller cell (an o21ai as a nor2)
            for load in net.getITerms():
                other = SPARE_NAME.match(load.getInst().getName())
                if load.isInputSignal() and (other is None or other.group(1) != match.group(1)):
                    problems.append("%s drives %s/%s" % (pin, load.getInst().getName(), load.getMTerm().getName()))
            if net.getBTerms():
                problems.append("%s drives a port" % pin)
        elif iterm.isOutputSignal() and net is not None:
            problems.append("%s drives %s" % (pin, net.getName()))
report("ties", not problems, listed(problems) if problems else
       "every input on a tie cell of its own cluster, every gate output open")

# Check dont_touch on the gates, tie cells and tie nets. Registers and clock
# gates go without it, which the clock tree builder needs.
problems = []
for name, inst in sorted(final_spares.items()):
    match = SPARE_NAME.match(name)
    if not match or name in used:
        continue
    free = re.match(r"(dff|icg)\d+$", match.group(2)) is not None
    if inst.isDoNotTouch() == free:
        problems.append("%s %s dont_touch" % (name, "has" if free else "lacks"))
    if inst.getMaster().getName() in TIE_MASTERS:
        nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal()]
        if not nets or nets[0] is None:
            problems.append("%s drives no net" % name)
        elif not nets[0].isDoNotTouch():
            problems.append("net %s of %s lacks dont_touch" % (nets[0].getName(), name))
report("dont_touch", not problems, listed(problems) if problems else
       "on every gate, tie cell and tie net, on no register or clock gate")

# Find the centres of the free spares of each cluster and the farthest logic
# cell from them. Tie cells and the spares that a metal change took are left
# out, and so are fill cells and antenna diodes, since no change takes a
# spare for them.
centres = {}
for cluster, members in clusters.items():
    points = [centre(inst.getBBox()) for inst in members
              if inst.getName() not in used and inst.getMaster().getName() not in TIE_MASTERS]
    if points:
        centres[cluster] = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
farthest = (0.0, None, None)
counted = 0
if centres:
    for inst in block.getInsts():
        if inst.getName() in final_spares or inst.getMaster().getType() != "CORE":
            continue
        counted += 1
        x, y = centre(inst.getBBox())
        distance, cluster = min((math.hypot(x - cx, y - cy), cluster) for cluster, (cx, cy) in centres.items())
        if distance > farthest[0]:
            farthest = (distance, inst.getName(), cluster)
distance = farthest[0] / dbu
report("reach", bool(centres) and counted > 0 and distance <= reach_limit,
       "farthest of %d cells %.1f um from the free spares of a cluster (%s, nearest %s), limit %.0f um" %
       (counted, distance, farthest[1], farthest[2], reach_limit))

if failures:
    print("spare_cells: FAIL in %s, no list written" % ", ".join(failures), flush=True)
    sys.exit(1)

# Write the list
with open(arguments.output, "w") as output:
    output.write("# moco spare cells\n")
    output.write("# Generated by flow/handoff/spare_cells.py from %s,\n" % arguments.final)
    output.write("# checked against the spare cells of %s\n" % arguments.floorplan)
    output.write("#\n")
    output.write("# %d clusters, %d cells. Every input of a free spare is tied within its\n" %
                 (len(clusters), len(final_spares)))
    output.write("# cluster and every gate output is open. Every other logic cell lies within\n")
    output.write("# %.1f um of the centre of a cluster's free spares (limit %.0f um). Places\n" % (distance, reach_limit))
    output.write("# are lower-left corners in um.\n")
    if used:
        output.write("# Taken by a metal change: %s\n" % " ".join(sorted(used)))
    output.write("#\n# cluster free_centre_x free_centre_y\n")
    for cluster in sorted(centres):
        cx, cy = centres[cluster]
        output.write("cluster %s %.3f %.3f\n" % (cluster, cx / dbu, cy / dbu))
    output.write("\n# cluster instance cell x y orientation\n")
    for cluster in sorted(clusters):
        for inst in sorted(clusters[cluster], key=lambda inst: (inst.getLocation()[1], inst.getLocation()[0])):
            x, y = inst.getLocation()
            output.write("cell %s %s %s %.3f %.3f %s%s\n" % (cluster, inst.getName(), inst.getMaster().getName(),
                                                             x / dbu, y / dbu, inst.getOrient(),
                                                             " used" if inst.getName() in used else ""))
print("spare_cells: wrote %s, %d clusters, %d cells" % (arguments.output, len(clusters), len(final_spares)), flush=True)
