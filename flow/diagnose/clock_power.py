# Clock power tables

import argparse
import os
import collections
import csv
import re
import sys

parser = argparse.ArgumentParser(description="summarise the tables of clock_power.tcl")
parser.add_argument("folder", help="CLOCK_POWER_OUT of clock_power.tcl")
parser.add_argument("--chains", help="scan_chains.txt, to name each register's group")
parser.add_argument("--arrivals", help="clock_arrivals.tcl output, for the insertion delay along the strip")
arguments = parser.parse_args()


def table(name):
    with open(f"{arguments.folder}/{name}") as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def unit(name):
    name = name.replace("\\", "")
    match = re.match(r"(g_bank\[\d+\]|u_[a-z_]+|spare_c\d+|clone)", name)
    return match.group(1) if match else "other"


# Power by group, as the power report gives it
with open(f"{arguments.folder}/groups.txt") as stream:
    report = stream.read()
groups = {}
for line in report.splitlines():
    fields = line.split()
    if len(fields) == 6 and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        groups[fields[0]] = float(fields[4]) * 1e3
if "Total" not in groups:
    sys.exit("clock_power: no Total row in groups.txt")
print("Power by group (mW)")
for name in ("Clock", "Sequential", "Combinational", "Macro", "Total"):
    print(f"  {name:14s} {groups[name]:8.3f}")

# Each clock-network cell once, with its clock as the first walk met it
tree = table("tree.tsv")
cells = {}
for row in tree:
    if row["role"] == "port":
        continue
    cells.setdefault(row["instance"], row)

# Cells above the group multiplexers form the trunk
trunk_depth = {}
for row in cells.values():
    if row["clock"] == "core_clk" and "u_mode_mux" in row["instance"]:
        trunk_depth[row["instance"]] = int(row["depth"])
mux_depth = min(trunk_depth.values()) if trunk_depth else 0


def role(row):
    if row["role"] == "gate":
        return "clock gate"
    if "mux2" in row["cell"]:
        return "multiplexer"
    if re.match(r"clk(re)?balance_", row["instance"]):
        return "balance chain"
    if row["clock"] == "core_clk" and int(row["depth"]) < mux_depth:
        return "trunk"
    return row["role"]


summary = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
for row in cells.values():
    key = (row["clock"], role(row), row["cell"])
    entry = summary[key]
    entry[0] += 1
    entry[1] += float(row["internal_w"]) * 1e3
    entry[2] += float(row["switching_w"]) * 1e3
    pin = float(row["pin_cap_pf"])
    wire = float(row["wire_cap_pf"])
    switching = float(row["switching_w"]) * 1e3
    if pin + wire > 0:
        entry[3] += switching * wire / (pin + wire)
        entry[4] += switching * pin / (pin + wire)
print("\nClock network cells (mW; switching split by the driven nets' wire and pin capacitance)")
print(f"  {'clock':9s} {'part':14s} {'cell':22s} {'count':>6s} {'internal':>9s} {'switching':>9s} {'wire':>7s} {'pins':>7s}")
totals = [0, 0.0, 0.0, 0.0, 0.0]
for key in sorted(summary, key=lambda k: (k[0], -(summary[k][1] + summary[k][2]))):
    entry = summary[key]
    totals = [a + b for a, b in zip(totals, entry)]
    print(f"  {key[0]:9s} {key[1]:14s} {key[2]:22s} {entry[0]:6d} {entry[1]:9.3f} {entry[2]:9.3f} {entry[3]:7.3f} {entry[4]:7.3f}")
print(f"  {'all':9s} {'':14s} {'':22s} {totals[0]:6d} {totals[1]:9.3f} {totals[2]:9.3f} {totals[3]:7.3f} {totals[4]:7.3f}"
      f"  (sum {totals[1] + totals[2]:.3f} mW)")

# Leaf and gated nets' pin capacitance, which is mostly register clock pins
sink_switching = sum(float(r["switching_w"]) * 1e3 * float(r["pin_cap_pf"]) / max(1e-12, float(r["pin_cap_pf"]) + float(r["wire_cap_pf"]))
                     for r in cells.values() if r["role"] == "leaf")
print(f"  of the pin share, leaf nets (register and macro clock pins): {sink_switching:.3f} mW")

# Depth of the leaves below the port
depths = collections.Counter(int(r["depth"]) for r in cells.values() if r["clock"] == "core_clk" and r["role"] == "leaf")
print("\ncore_clk leaf buffers by depth below the port: " + ", ".join(f"{d}: {n}" for d, n in sorted(depths.items())))

# Registers' and macros' own clock-pin power
if not os.path.exists(f"{arguments.folder}/clock_pins.tsv"):
    pins = []
    print("\nClock-pin power of registers and macros: not computed (CLOCK_POWER_CLOCK_PINS)")
else:
    pins = table("clock_pins.tsv")
register_clock = sum(float(r["internal_w_clock_only"]) for r in pins if not r["cell"].startswith("RM_")) * 1e3
register_all = sum(float(r["internal_w_workload"]) for r in pins if not r["cell"].startswith("RM_")) * 1e3
macro_clock = sum(float(r["internal_w_clock_only"]) for r in pins if r["cell"].startswith("RM_")) * 1e3
macro_all = sum(float(r["internal_w_workload"]) for r in pins if r["cell"].startswith("RM_")) * 1e3
if pins:
    print(f"\nInternal power with only the clock pin toggling: registers {register_clock:.3f} mW of {register_all:.3f} mW, "
          f"macros {macro_clock:.3f} mW of {macro_all:.3f} mW")

# Gating
gates = [g for g in table("gates.tsv") if not g["gate"].startswith("spare_")]
print(f"\nClock gates: {len(gates)} (spare gates left out)")
by_unit = collections.defaultdict(list)
for gate in gates:
    by_unit[unit(gate["gate"])].append(gate)
print(f"  {'unit':14s} {'gates':>5s} {'registers':>9s} {'enable duty':>18s} {'pulses per cycle':>18s}")
for name, members in sorted(by_unit.items()):
    duties = [float(g["enable_duty"] or 0) for g in members]
    pulses = [float(g["gclk_pulses_per_cycle"]) for g in members]
    print(f"  {name:14s} {len(members):5d} {sum(int(g['sinks']) for g in members):9d} "
          f"{min(duties):8.3f} to {max(duties):5.3f} {min(pulses):8.3f} to {max(pulses):5.3f}")
busy = [g for g in gates if float(g["gclk_pulses_per_cycle"]) >= 0.9]
print(f"  gates passing 90% or more of the edges: {len(busy)}" + "".join(f"\n    {g['gate']} {g['sinks']} registers, {float(g['gclk_pulses_per_cycle']):.3f}" for g in busy))

sinks = [s for s in table("sinks.tsv") if s["clock"] == "core_clk"]
free = [s for s in sinks if s["gate"] == "-"]
print(f"\ncore_clk clock pins: {len(sinks)}, behind no gate {len(free)}")
free_units = collections.defaultdict(list)
for sink in free:
    free_units[unit(sink["pin"])].append(float(sink["changes_per_cycle"]))
print(f"  {'unit':14s} {'registers':>9s} {'changing <10% of cycles':>24s} {'mean changes per cycle':>23s}")
for name, changes in sorted(free_units.items(), key=lambda item: -len(item[1])):
    print(f"  {name:14s} {len(changes):9d} {sum(1 for c in changes if c < 0.1):24d} {sum(changes) / len(changes):23.3f}")

# Insertion delay along the strip
if arguments.arrivals:
    bins = collections.defaultdict(list)
    with open(arguments.arrivals) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "R" and (fields[1].endswith("/CLK") or fields[1].endswith("/A_CLK")):
                bins[int(int(fields[6]) / 1000 // 400)].append(float(fields[2]))
    print("\ncore_clk arrival at the clock pins, slow corner, by 400 um of x (ns)")
    for key in sorted(bins):
        values = bins[key]
        print(f"  {key * 400:5d} to {key * 400 + 400:5d} um  {len(values):5d} pins  "
              f"{min(values):.3f} {sum(values) / len(values):.3f} {max(values):.3f}")
