#!/usr/bin/env python3
"""Balance chains of core_clk"""
import collections
import csv
import os
import statistics
import sys

if len(sys.argv) != 4:
    sys.exit("usage: clock_chains.py TABLES TREE_POWER.tsv OUT")
tables, tree_power, out = sys.argv[1:4]
os.makedirs(out, exist_ok=True)


def read(name):
    with open(name) as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def number(text):
    return None if text in ("-", "") else float(text)


# Read the walk
print("clock_chains: reading", tables)
cells = {row["instance"]: row for row in read(os.path.join(tables, "cells.tsv"))}
for row in cells.values():
    row["in"] = number(row["arrival_in_ns"])
    row["out"] = number(row["arrival_out_ns"])
    row["depth"] = int(row["depth"])
sinks = [row for row in read(os.path.join(tables, "sinks.tsv")) if row["clocks"] == "core_clk"]
for row in sinks:
    row["arrival"] = float(row["arrival_ns"])
    row["macro"] = not row["cell"].startswith("sg13g2_")

# Power of each clock cell with the workload (typical corner)
power = {}
rate = {}
for row in read(tree_power):
    if row["clock"] != "core_clk":
        continue
    name = row["instance"].replace("\\", "")
    power[name] = float(row["internal_w"]) + float(row["switching_w"])
    rate[name] = float(row["out_per_cycle"])


def is_chain(name):
    return name.startswith("clkbalance_") or name.startswith("clkrebalance_")


def is_gate(name):
    return cells[name]["cell"].startswith("sg13g2_slgcp")


def unit_of(instance):
    unit = instance.split(".")[0]
    if unit.startswith("clone_"):
        unit = instance.split(".")[0][len("clone_1_"):]
    return "g_bank (12)" if unit.startswith("g_bank[") else unit


def path_of(driver):
    path = []
    while driver != "port":
        path.append(driver)
        driver = cells[driver]["parent"]
    return path[::-1]


def group_of(path):
    for name in path:
        if name.endswith("u_shift_mux"):
            return name.split(".")[0]
    return "-"


# Delay of each chain cell on a path: from its input to the input of the
# next pin on the path, so a chain run spans from its first input to the
# pin that it feeds.
def chain_spans(path, end_arrival):
    spans = []
    for index, name in enumerate(path):
        if not is_chain(name):
            continue
        following = cells[path[index + 1]]["in"] if index + 1 < len(path) else end_arrival
        spans.append((index, name, following - cells[name]["in"]))
    return spans


# Describe every clock pin
for sink in sinks:
    path = path_of(sink["driver"])
    sink["path"] = path
    sink["group"] = group_of(path)
    sink["unit"] = "macros (12)" if sink["macro"] else unit_of(sink["instance"])
    gates = [index for index, name in enumerate(path) if is_gate(name)]
    sink["gate"] = path[gates[0]] if gates else None
    spans = chain_spans(path, sink["arrival"])
    sink["chain_cells"] = len(spans)
    sink["chain_delay"] = sum(span for _, _, span in spans)
    sink["raw"] = sink["arrival"] - sink["chain_delay"]
    sink["levels"] = sum(1 for name in path if not is_chain(name))
    if gates:
        at = gates[0]
        gate = cells[path[at]]
        ahead = [span for index, _, span in spans if index < at]
        below = [span for index, _, span in spans if index > at]
        sink["ahead_cells"] = len(ahead)
        sink["ahead_delay"] = sum(ahead)
        sink["below_cells"] = len(below)
        sink["below_delay"] = sum(below)
        sink["clk"] = gate["in"]
        sink["clk_raw"] = gate["in"] - sum(ahead)
        sink["gate_delay"] = gate["out"] - gate["in"]
        sink["subtree"] = sink["arrival"] - gate["out"]
        sink["subtree_raw"] = sink["subtree"] - sum(below)
        sink["trunk_levels"] = sum(1 for name in path[:at] if not is_chain(name))
        sink["subtree_levels"] = sum(1 for name in path[at + 1:] if not is_chain(name))
registers = [sink for sink in sinks if not sink["macro"]]
gated = [sink for sink in registers if sink["gate"]]
free = [sink for sink in registers if not sink["gate"]]
macros = [sink for sink in sinks if sink["macro"]]
print("clock_chains: %d register pins (%d gated, %d free), %d macro pins" % (len(registers), len(gated), len(free), len(macros)))

# Sinks below each clock cell
below = collections.defaultdict(list)
for sink in sinks:
    for name in sink["path"]:
        below[name].append(sink)


def fmt(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


def spread(values):
    if not values:
        return "-"
    return f"{min(values):.3f} / {statistics.mean(values):.3f} / {max(values):.3f}"


report = []


def table(header, rows):
    report.append("| " + " | ".join(header) + " |")
    report.append("|" + "|".join("---" for _ in header) + "|")
    for row in rows:
        report.append("| " + " | ".join(str(item) for item in row) + " |")
    report.append("")


def chain_set(group):
    names = set()
    for sink in group:
        names.update(name for name in sink["path"] if is_chain(name))
    return names


def own_delay(name):
    return cells[name]["out"] - cells[name]["in"]


# Table 1: classes by gating and unit
report.append("### Table 1. core_clk clock pins by class (func, slow corner)\n")
report.append("Arrival and raw arrival are min / mean / max in ns; raw is the arrival less the chain delay on the pin's path. "
              "Chain cells and chain delay are per path (mean, and max). Distinct chains counts each chain cell once within the class, "
              "with its workload power.\n")
header = ["class", "unit", "pins", "arrival", "raw arrival", "chain cells / path (mean, max)",
          "chain delay / path ns (mean, max)", "distinct chain cells", "their power mW"]
rows = []
classes = collections.OrderedDict()
for sink in sinks:
    kind = "macro" if sink["macro"] else ("gated" if sink["gate"] else "free")
    classes.setdefault((kind, sink["unit"]), []).append(sink)
order = {"gated": 0, "free": 1, "macro": 2}
for (kind, unit), group in sorted(classes.items(), key=lambda item: (order[item[0][0]], -len(item[1]))):
    names = chain_set(group)
    rows.append([kind, unit, len(group), spread([s["arrival"] for s in group]), spread([s["raw"] for s in group]),
                 f"{statistics.mean(s['chain_cells'] for s in group):.1f}, {max(s['chain_cells'] for s in group)}",
                 f"{statistics.mean(s['chain_delay'] for s in group):.3f}, {max(s['chain_delay'] for s in group):.3f}",
                 len(names), fmt(sum(power.get(n, 0) for n in names) * 1e3)])
for kind, group in (("gated", gated), ("free", free), ("macro", macros), ("all registers", registers)):
    names = chain_set(group)
    rows.append([f"**{kind}**", "all", len(group), spread([s["arrival"] for s in group]), spread([s["raw"] for s in group]),
                 f"{statistics.mean(s['chain_cells'] for s in group):.1f}, {max(s['chain_cells'] for s in group)}",
                 f"{statistics.mean(s['chain_delay'] for s in group):.3f}, {max(s['chain_delay'] for s in group):.3f}",
                 len(names), fmt(sum(power.get(n, 0) for n in names) * 1e3)])
table(header, rows)

# Table 1b: every chain cell once, by where it sits
chains = [name for name in cells if is_chain(name) and cells[name]["in"] is not None]
apb_chains = [name for name in cells if is_chain(name) and cells[name]["in"] is None]
print("clock_chains: %d chain cells on core_clk, %d on the APB tree" % (len(chains), len(apb_chains)))


def position(name):
    below_sinks = below[name]
    kinds = set("macro" if s["macro"] else ("gated" if s["gate"] else "free") for s in below_sinks)
    behind = any(is_gate(n) for n in path_of(name))
    if behind:
        return "inside a gate's subtree"
    if kinds == {"macro"}:
        return "ahead of macros only"
    if kinds == {"free"}:
        return "ahead of free registers only"
    if kinds == {"gated"}:
        return "ahead of gates only"
    return "ahead of a mixed branch (" + ", ".join(sorted(kinds)) + ")"


report.append("### Table 2. Every chain cell once, by position\n")
report.append("Own delay is the cell's input-to-output arrival difference on the extraction (slow corner); rate is the clock edges "
              "per core_clk cycle at its output in the workload (2.0 is the free-running clock); power is the workload's (typical corner).\n")
positions = collections.OrderedDict()
for name in chains:
    positions.setdefault(position(name), []).append(name)
# The tree stage numbers its cells in order, level by level from the top in
# each pass; the second pass starts where the level falls back.
def level_of(name):
    return sum(1 for n in path_of(name) if not is_chain(n))


second_pass = None
highest = 0
for name in sorted((n for n in chains if n.startswith("clkbalance_")), key=lambda n: int(n.split("_")[1])):
    if level_of(name) < highest - 3:
        second_pass = int(name.split("_")[1])
        break
    highest = max(highest, level_of(name))


def origin(name):
    if name.startswith("clkrebalance_"):
        return "ECO"
    return "pass 1" if int(name.split("_")[1]) < second_pass else "pass 2"


rows = []
for key, names in sorted(positions.items(), key=lambda item: -sum(power.get(n, 0) for n in item[1])):
    counts = collections.Counter(origin(n) for n in names)
    rows.append([key, len(names), f"{counts['pass 1']} / {counts['pass 2']} / {counts['ECO']}", fmt(sum(own_delay(n) for n in names), 1),
                 fmt(statistics.mean(rate.get(n, 0) for n in names), 2), fmt(sum(power.get(n, 0) for n in names) * 1e3)])
totals = collections.Counter(origin(n) for n in chains)
rows.append(["**all**", len(chains), f"{totals['pass 1']} / {totals['pass 2']} / {totals['ECO']}",
             fmt(sum(own_delay(n) for n in chains), 1), fmt(statistics.mean(rate.get(n, 0) for n in chains), 2),
             fmt(sum(power.get(n, 0) for n in chains) * 1e3)])
report.append(f"Tree-stage cells from clkbalance_{second_pass} on belong to its second pass (with the APB and macro steps), found where the level of the numbered cells falls back.\n")
table(["position", "cells", "tree pass 1 / pass 2 / ECO", "sum of own delay ns", "mean rate", "power mW"], rows)
by_cell = collections.Counter(cells[n]["cell"] for n in chains)
report.append(f"The APB tree (apb_clk in func, core_clk only in capture) holds {len(apb_chains)} more chain cells, "
              f"{sum(power.get(n, 0) for n in apb_chains) * 1e3:.3f} mW in the core_clk walk of the power tables; they are left out above.\n")
report.append("Cells: " + ", ".join(f"{cell} {count}" for cell, count in sorted(by_cell.items())) + ".\n")

# Table 3: the split of a gated path against a free one
report.append("### Table 3. Where the gated paths' extra depth comes from\n")
report.append("Raw figures leave out the chains. Levels count the clock cells on the path from the port "
              "(trunk and group multiplexers included), chains left out. Min / mean / max over the pins.\n")
free_raw = [s["raw"] for s in free]
rows = [
    ["free registers: raw arrival at the register", spread(free_raw), spread([s["levels"] for s in free])],
    ["gated registers: raw arrival at the gate's CLK", spread([s["clk_raw"] for s in gated]), spread([s["trunk_levels"] for s in gated])],
    ["gated registers: gate delay CLK to GCLK", spread([s["gate_delay"] for s in gated]), "1"],
    ["gated registers: raw subtree delay GCLK to register", spread([s["subtree_raw"] for s in gated]), spread([s["subtree_levels"] for s in gated])],
    ["gated registers: raw arrival at the register", spread([s["raw"] for s in gated]), spread([s["levels"] for s in gated])],
]
table(["segment", "delay ns", "levels"], rows)
mean_free = statistics.mean(free_raw)
mean_clk = statistics.mean(s["clk_raw"] for s in gated)
mean_gate = statistics.mean(s["gate_delay"] for s in gated)
mean_sub = statistics.mean(s["subtree_raw"] for s in gated)
mean_gated = statistics.mean(s["raw"] for s in gated)
report.append(f"Mean raw excess of a gated register over a free one: {mean_gated - mean_free:.3f} ns = "
              f"gate CLK against free register {mean_clk - mean_free:+.3f} ns + gate {mean_gate:.3f} ns + subtree {mean_sub:.3f} ns.\n")

# Same split by group
rows = []
for group in sorted(set(s["group"] for s in registers)):
    g = [s for s in gated if s["group"] == group]
    f = [s for s in free if s["group"] == group]
    rows.append([group, len(f), fmt(statistics.mean(s["raw"] for s in f)) if f else "-", len(g),
                 fmt(statistics.mean(s["clk_raw"] for s in g)), fmt(statistics.mean(s["gate_delay"] for s in g)),
                 fmt(statistics.mean(s["subtree_raw"] for s in g)), fmt(statistics.mean(s["raw"] for s in g)),
                 fmt(max(s["raw"] for s in g)), fmt(min(s["raw"] for s in f)) if f else "-"])
table(["group", "free pins", "free raw mean", "gated pins", "gate CLK raw mean", "gate delay mean",
       "subtree raw mean", "gated raw mean", "gated raw max", "free raw min"], rows)

# Table 4: every gate
gate_names = sorted(set(s["gate"] for s in gated))
gate_rows = []
for gate in gate_names:
    group = [s for s in gated if s["gate"] == gate]
    names_ahead = [n for n in path_of(gate) if is_chain(n)]
    names_below = sorted(set(n for s in group for n in s["path"] if is_chain(n)) - set(names_ahead))
    first = group[0]
    gate_rows.append({
        "gate": gate, "unit": unit_of(gate), "group": first["group"], "registers": len(group),
        "clk": first["clk"], "clk_raw": first["clk_raw"], "trunk_levels": first["trunk_levels"],
        "gate_delay": first["gate_delay"],
        "subtree_levels_min": min(s["subtree_levels"] for s in group), "subtree_levels_max": max(s["subtree_levels"] for s in group),
        "subtree_raw_mean": statistics.mean(s["subtree_raw"] for s in group), "subtree_raw_max": max(s["subtree_raw"] for s in group),
        "raw_max": max(s["raw"] for s in group),
        "ahead_cells": len(names_ahead), "ahead_delay": first["ahead_delay"],
        "ahead_power_mw": sum(power.get(n, 0) for n in names_ahead) * 1e3,
        "below_cells": len(names_below),
        "below_delay_max": max(s["below_delay"] for s in group),
        "below_power_mw": sum(power.get(n, 0) for n in names_below) * 1e3,
        "duty": rate.get(gate, 0) / 2,
        "arrival_min": min(s["arrival"] for s in group), "arrival_max": max(s["arrival"] for s in group),
    })
# Enable setup slack at each gate, where clock_gate_slack.tcl has measured it
slack_file = os.path.join(tables, "gate_slack.tsv")
if os.path.exists(slack_file):
    slacks = {row["gate"]: float(row["setup_slack_ns"]) for row in read(slack_file)}
    for row in gate_rows:
        row["enable_setup_slack"] = slacks[row["gate"]]
    values = [row["enable_setup_slack"] for row in gate_rows]
    worst = min(gate_rows, key=lambda r: r["enable_setup_slack"])
    gate_slack_line = (f"Setup slack at the {len(values)} gates' enable pins (func, slow corner): {min(values):.3f} / "
                       f"{statistics.mean(values):.3f} / {max(values):.3f} ns, worst at {worst['gate']}.\n")
else:
    gate_slack_line = "Enable setup slack not measured.\n"
with open(os.path.join(out, "gates.tsv"), "w") as stream:
    writer = csv.DictWriter(stream, fieldnames=list(gate_rows[0].keys()), delimiter="\t")
    writer.writeheader()
    for row in gate_rows:
        writer.writerow({key: (f"{value:.4f}" if isinstance(value, float) else value) for key, value in row.items()})

report.append("### Table 4. Clock gates by unit\n")
report.append("Min / mean / max over the unit's gates. Chains ahead sit on the gate's own path from the port "
              "(a chain ahead of a branch counts for each gate below it); chains below sit in its subtree. "
              "Power of the chains ahead counts a cell shared by gates once per unit.\n")
rows = []
units = collections.OrderedDict()
for row in gate_rows:
    units.setdefault(row["unit"], []).append(row)
for unit, group in sorted(units.items(), key=lambda item: -sum(r["registers"] for r in item[1])):
    shared_ahead = set()
    for row in group:
        shared_ahead.update(n for n in path_of(row["gate"]) if is_chain(n))
    rows.append([unit, len(group), sum(r["registers"] for r in group),
                 spread([r["clk_raw"] for r in group]), spread([r["gate_delay"] for r in group]),
                 f"{min(r['subtree_levels_min'] for r in group)} to {max(r['subtree_levels_max'] for r in group)}",
                 spread([r["subtree_raw_max"] for r in group]),
                 spread([r["ahead_delay"] for r in group]), len(shared_ahead),
                 fmt(sum(power.get(n, 0) for n in shared_ahead) * 1e3),
                 sum(r["below_cells"] for r in group), fmt(sum(r["below_power_mw"] for r in group))])
table(["unit", "gates", "registers", "CLK raw arrival", "gate delay", "subtree levels", "subtree raw delay (latest reg)",
       "chain delay ahead", "chain cells ahead", "their mW", "chain cells below", "their mW"], rows)

report.append(gate_slack_line)
report.append("### Table 5. Every clock gate\n")
report.append("ns, slow corner. CLK is the arrival at the gate's CLK pin, raw without the chains ahead of it. "
              "Subtree is GCLK to the latest register without the chains in it. Duty is the gate's share of passed edges in the workload.\n")
rows = []
for row in sorted(gate_rows, key=lambda r: r["clk_raw"] + r["gate_delay"] + r["subtree_raw_max"]):
    rows.append([row["gate"].replace(".u_gate", ""), row["group"].replace("g_core_clock", "g"), row["registers"], fmt(row["clk"]), fmt(row["clk_raw"]),
                 row["trunk_levels"], fmt(row["gate_delay"]),
                 f"{row['subtree_levels_min']}-{row['subtree_levels_max']}", fmt(row["subtree_raw_max"]), fmt(row["raw_max"]),
                 f"{row['ahead_cells']} / {fmt(row['ahead_delay'])}", f"{row['below_cells']} / {fmt(row['below_delay_max'])}",
                 fmt(row["ahead_power_mw"]), fmt(row["below_power_mw"]), fmt(row["duty"], 2)])
table(["gate", "group", "regs", "CLK", "CLK raw", "levels to CLK", "gate delay", "subtree levels", "subtree raw",
       "raw at latest reg", "chain ahead cells / ns", "chain below cells / max ns", "ahead mW", "below mW", "duty"], rows)

# Table 6: chain runs that serve free registers
runs = []
seen = set()
for name in chains:
    if name in seen:
        continue
    parent = cells[name]["parent"]
    if parent != "port" and is_chain(parent):
        continue
    # follow the run down to the pin it feeds
    run = [name]
    seen.add(name)
    while True:
        children = [c for c in cells if cells[c]["parent"] == run[-1]]
        chained = [c for c in children if is_chain(c)]
        if len(chained) == 1 and len(children) == 1:
            run.append(chained[0])
            seen.add(chained[0])
        else:
            break
    runs.append(run)
children_of = collections.defaultdict(list)
for name, row in cells.items():
    children_of[row["parent"]].append(name)
run_rows = []
for run in runs:
    last = run[-1]
    fed_cells = children_of.get(last, [])
    fed_sinks = [s for s in sinks if s["driver"] == last]
    if len(fed_cells) == 1 and not fed_sinks:
        fed = cells[fed_cells[0]]
        ahead_of = "gate" if is_gate(fed_cells[0]) else ("leaf buffer" if not children_of.get(fed_cells[0]) else "branch buffer")
        fed_name = fed_cells[0]
        fed_in = fed["in"]
        level = fed["depth"]
    else:
        ahead_of = "its own loads (last stage drives them)"
        fed_name = last
        fed_in = None
        level = cells[last]["depth"]
    kinds = collections.Counter("macro" if s["macro"] else ("gated" if s["gate"] else "free") for s in below[run[0]])
    span = (fed_in if fed_in is not None else max(s["arrival"] for s in below[run[0]])) - cells[run[0]]["in"]
    above_levels = sum(1 for n in path_of(run[0])[:-1] if not is_chain(n))
    behind = any(is_gate(n) for n in path_of(run[0]))
    run_rows.append({"first": run[0], "cells": len(run), "ahead_of": ahead_of, "fed": fed_name, "level": above_levels + 1,
                     "group": group_of(path_of(run[0])), "span": span, "free": kinds["free"], "gated": kinds["gated"],
                     "macro": kinds["macro"], "behind_gate": behind,
                     "power_mw": sum(power.get(n, 0) for n in run) * 1e3, "rate": rate.get(run[0], 0)})
with open(os.path.join(out, "chains.tsv"), "w") as stream:
    writer = csv.DictWriter(stream, fieldnames=list(run_rows[0].keys()), delimiter="\t")
    writer.writeheader()
    for row in run_rows:
        writer.writerow({key: (f"{value:.4f}" if isinstance(value, float) else value) for key, value in row.items()})

report.append("### Table 6. Chain runs, by what they sit ahead of and what lies below\n")
report.append("A run is a string of chain cells one after the other. Level is the run's place on the path from the port, "
              "counted in clock cells (the four group multiplexers are at levels 5 and 6). Span is the first cell's input to the pin that the run feeds.\n")
rows = []
sorted_runs = collections.OrderedDict()
for row in run_rows:
    if row["behind_gate"]:
        below_kind = "in a gate's subtree"
    elif row["macro"] and not row["free"] and not row["gated"]:
        below_kind = "macros only"
    elif row["free"] and not row["gated"]:
        below_kind = "free registers only" + (" (+ macros)" if row["macro"] else "")
    elif row["gated"] and not row["free"]:
        below_kind = "gated registers only" + (" (+ macros)" if row["macro"] else "")
    else:
        below_kind = "free and gated" + (" (+ macros)" if row["macro"] else "")
    sorted_runs.setdefault((below_kind, row["ahead_of"]), []).append(row)
for (below_kind, ahead_of), group in sorted(sorted_runs.items(), key=lambda item: -sum(r["power_mw"] for r in item[1])):
    levels = collections.Counter(r["level"] for r in group)
    rows.append([below_kind, ahead_of, len(group), sum(r["cells"] for r in group), spread([r["span"] for r in group]),
                 " ".join(f"{level}:{count}" for level, count in sorted(levels.items())),
                 sum(r["free"] for r in group), sum(r["gated"] for r in group), fmt(sum(r["power_mw"] for r in group))])
table(["below the run", "run sits ahead of", "runs", "cells", "span ns", "runs by level", "free pins below",
       "gated pins below", "power mW"], rows)


def leaf_of(sink):
    driver = sink["driver"]
    while is_chain(driver):
        driver = cells[driver]["parent"]
    return driver


free_leaves = collections.defaultdict(list)
for sink in free:
    free_leaves[leaf_of(sink)].append(sink)
shared = sum(1 for leaf in free_leaves if any(is_gate(c) for c in children_of.get(leaf, []))
             or any(s["gate"] for s in below.get(leaf, [])))
report.append(f"The {len(free)} free registers hang on {len(free_leaves)} leaf nets ({len(free)/len(free_leaves):.1f} each), "
              f"{shared} of which also feed gates or gated registers. By unit: "
              + ", ".join(f"{unit} {count}" for unit, count in collections.Counter(
                  u for leaf, group in free_leaves.items() for u in set(s['unit'] for s in group)).most_common()) + ".\n")

# Scenario: the gated paths shorter by a fixed amount
# The balancer's rule on the raw tree, with additive delays: top down from
# the group roots, a branch early by more than the tolerance gets the
# difference less the margin ahead of its driver, and registers beside
# deeper branches are delayed apart. Chain delay weighs by the clock edges
# that pass there, so a chain inside a gated subtree counts at its gate's rate.
tolerance = 0.10
margin = 0.02
tree_children = collections.defaultdict(list)
direct = collections.defaultdict(list)
nodes = [n for n in cells if not is_chain(n)]
for name in nodes:
    parent = cells[name]["parent"]
    while parent != "port" and is_chain(parent):
        parent = cells[parent]["parent"]
    tree_children[parent].append(name)
for sink in registers:
    driver = sink["driver"]
    while is_chain(driver):
        driver = cells[driver]["parent"]
    direct[driver].append(sink)
roots = [n for n in nodes if n.endswith("u_shift_mux") and n.startswith("g_core_clock")]


def node_rate(name):
    # edges per cycle at the node's input: its nearest gate above, or the free clock
    for above in reversed(path_of(name)[:-1]):
        if is_gate(above):
            return rate.get(above, 0)
    return 2.0


def balance(raw):
    """Insert delays top down on the raw tree; returns the target, the insertions and the spread after them"""
    latest_memo = {}

    def latest(name):
        if name not in latest_memo:
            values = [raw[id(s)] for s in direct[name]] + [latest(c) for c in tree_children[name] if below_registers(c)]
            latest_memo[name] = max(values)
        return latest_memo[name]

    target = max(raw.values())
    inserted = []
    final = {}

    def visit(name, above, is_root):
        late = latest(name) + above
        delay = target - late
        if delay > tolerance:
            inserted.append((name, delay - margin, 2.0 if is_root else node_rate(name), "node"))
            above += delay - margin
        kids = [c for c in tree_children[name] if below_registers(c)]
        for child in kids:
            visit(child, above, False)
        # Registers on the net that are still early by more than the
        # tolerance get a chain of their own, the latest of them first.
        for sink in direct[name]:
            final[id(sink)] = raw[id(sink)] + above
        early = [s for s in direct[name] if target - final[id(s)] > tolerance]
        while early:
            delay = target - max(final[id(s)] for s in early) - margin
            inserted.append((name, delay, rate.get(name, 2.0), "registers apart"))
            for sink in early:
                final[id(sink)] += delay
            early = [s for s in early if target - final[id(s)] > tolerance]
    for root in roots:
        visit(root, 0.0, True)
    return target, inserted, max(final.values()) - min(final.values())


register_below = {}


def below_registers(name):
    if name not in register_below:
        register_below[name] = bool(direct[name]) or any(below_registers(c) for c in tree_children[name])
    return register_below[name]


def cell_span(name):
    loads = [cells[c]["in"] for c in children_of.get(name, []) if cells[c]["in"] is not None]
    loads += [s["arrival"] for s in sinks if s["driver"] == name]
    return max(loads) - cells[name]["in"]


register_chains = [n for n in chains if any(not s["macro"] for s in below[n])]
macro_chains = [n for n in chains if n not in set(register_chains)]
actual_delay = sum(cell_span(n) for n in register_chains)
actual_weighted = sum(cell_span(n) * rate.get(n, 0) for n in register_chains)
actual_power = sum(power.get(n, 0) for n in register_chains) * 1e3
macro_power = sum(power.get(n, 0) for n in macro_chains) * 1e3
per_weighted = actual_power / actual_weighted


def summarize(raw):
    target, inserted, after = balance(raw)
    total = sum(d for _, d, _, _ in inserted)
    weighted = sum(d * r for _, d, r, _ in inserted)
    free_part = 0.0
    gate_part = 0.0
    for name, delay, _, kind in inserted:
        under = [s for s in below[name] if not s["macro"]] if kind == "node" else direct[name]
        if under and all(not s["gate"] for s in under):
            free_part += delay
        if kind == "node" and is_gate(name):
            gate_part += delay
    return {"target": target, "branches": len(inserted), "total": total, "weighted": weighted,
            "free": free_part, "gates": gate_part, "after": after}


measured_raw = {id(s): s["raw"] for s in registers}
base = summarize(measured_raw)

report.append("### Table 7. Chain delay if the gated paths were shorter\n")
report.append(f"The balancer's rule (top down from the group roots, tolerance {tolerance} ns, margin {margin} ns, one pass) "
              "applied to the measured raw arrivals, with every gated register's raw arrival moved earlier by the shift. "
              "Weighted delay is the inserted delay times the clock edges per cycle at that point (2.0 above the gates), so a chain "
              "inside a gated subtree counts at its gate's rate. Power is the weighted delay times the measured power per weighted ns "
              f"of the register chains in place ({actual_power:.3f} mW over {actual_weighted:.1f} weighted ns, "
              f"{per_weighted * 2e3:.1f} uW per ns of chain at the full rate); the macro-only chains "
              f"({macro_power:.3f} mW) are left out.\n")
rows = []
scenarios = {}
for shift in (0.0, 0.5, 1.0, 1.3):
    raw = {id(s): s["raw"] - (shift if s["gate"] else 0.0) for s in registers}
    result = summarize(raw)
    scenarios[shift] = result
    rows.append([f"{shift:.1f}", fmt(result["target"]), result["branches"], fmt(result["total"], 1), fmt(result["free"], 1),
                 fmt(result["gates"], 1), fmt(result["weighted"], 1), fmt(result["weighted"] * per_weighted),
                 fmt((base["weighted"] - result["weighted"]) * per_weighted), fmt(result["after"])])
table(["gated paths shorter by ns", "target (latest raw) ns", "branches delayed", "inserted delay ns",
       "of it ahead of free-only branches ns", "of it ahead of gates ns", "weighted delay ns", "model chain power mW",
       "saving against shift 0, mW", "spread after ns"], rows)
report.append(f"The chains in place add up to {actual_delay:.1f} ns ({actual_weighted:.1f} ns weighted, {actual_power:.3f} mW); "
              f"the model at shift 0 inserts {base['total']:.1f} ns ({base['weighted']:.1f} ns weighted, "
              f"{base['weighted'] * per_weighted:.3f} mW).\n")

# Chains in place against the model, by position
def insertion_position(name, kind):
    if kind == "registers apart":
        under = direct[name]
        behind = any(is_gate(n) for n in path_of(name))
    else:
        under = [s for s in below[name] if not s["macro"]]
        behind = any(is_gate(n) for n in path_of(name)[:-1])
    if behind:
        return "inside a gate's subtree"
    kinds = set("gated" if s["gate"] else "free" for s in under)
    if kinds == {"free"}:
        return "ahead of free registers only"
    if kinds == {"gated"}:
        return "ahead of gates only"
    return "ahead of a mixed branch"


placed = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
for name in register_chains:
    key = position(name)
    key = "ahead of a mixed branch" if key.startswith("ahead of a mixed") else key
    entry = placed[key]
    entry[0] += 1
    entry[1] += cell_span(name)
    entry[2] += cell_span(name) * rate.get(name, 0)
    entry[3] += power.get(name, 0) * 1e3
modelled = collections.defaultdict(lambda: [0, 0.0, 0.0])
for name, delay, edge_rate, kind in balance(measured_raw)[1]:
    entry = modelled[insertion_position(name, kind)]
    entry[0] += 1
    entry[1] += delay
    entry[2] += delay * edge_rate
report.append("### Table 7b. Chains in place against the model at shift 0, by position\n")
rows = []
for key in ("ahead of free registers only", "ahead of gates only", "ahead of a mixed branch", "inside a gate's subtree"):
    have = placed[key]
    want = modelled[key]
    rows.append([key, have[0], fmt(have[1], 1), fmt(have[2], 1), fmt(have[3]), want[0], fmt(want[1], 1), fmt(want[2], 1),
                 fmt(want[2] * per_weighted)])
rows.append(["**all**", sum(v[0] for v in placed.values()), fmt(sum(v[1] for v in placed.values()), 1),
             fmt(sum(v[2] for v in placed.values()), 1), fmt(sum(v[3] for v in placed.values())),
             sum(v[0] for v in modelled.values()), fmt(sum(v[1] for v in modelled.values()), 1),
             fmt(sum(v[2] for v in modelled.values()), 1), fmt(sum(v[2] for v in modelled.values()) * per_weighted)])
table(["position", "cells in place", "their delay ns", "weighted ns", "mW", "model branches", "model delay ns",
       "model weighted ns", "model mW"], rows)
lift = [s["arrival"] - base["target"] for s in registers]
report.append(f"Every register path carries at least {min(s['chain_delay'] for s in registers):.3f} ns of chain. The registers arrive "
              f"{min(lift):.3f} to {max(lift):.3f} ns (mean {statistics.mean(lift):.3f} ns) after the latest raw arrival "
              f"({base['target']:.3f} ns), which a single pass to that arrival would not add.\n")

# Design options on the same model
options = collections.OrderedDict()


def raw_at_input(name):
    chain_above = 0.0
    path = path_of(name)
    for index, above in enumerate(path[:-1]):
        if is_chain(above):
            chain_above += cells[path[index + 1]]["in"] - cells[above]["in"]
    return cells[name]["in"] - chain_above


def nonchain_parent(name):
    parent = cells[name]["parent"]
    while parent != "port" and is_chain(parent):
        parent = cells[parent]["parent"]
    return parent


# gates fed one or two levels higher in their group tree
for levels in (1, 2):
    raw = dict(measured_raw)
    for sink in gated:
        feed = sink["gate"]
        for _ in range(levels):
            parent = nonchain_parent(feed)
            if parent.endswith("u_shift_mux"):
                break
            feed = parent
        # Only the skipped buffers' own delays go: the gate stays among its
        # registers, so the wire from the higher net to it stays as long.
        skipped = 0.0
        step = sink["gate"]
        while step != feed:
            step = nonchain_parent(step)
            skipped += cells[step]["out"] - cells[step]["in"]
        raw[id(sink)] = sink["raw"] - skipped
    options[f"A{levels}: every gate fed {levels} level{'s' if levels > 1 else ''} higher in its group tree (buffer delays only)"] = raw

# subtrees of at most two levels, no gate loaded with more than one root buffer
subtree_cap = max(row["subtree_raw_max"] for row in gate_rows if row["subtree_levels_max"] == 2 and row["registers"] <= 64
                  and row["gate_delay"] <= 0.26)
gate_cap = 0.24
raw = dict(measured_raw)
for row in gate_rows:
    gate_cut = max(0.0, row["gate_delay"] - gate_cap)
    for sink in gated:
        if sink["gate"] != row["gate"]:
            continue
        subtree_cut = max(0.0, sink["subtree_raw"] - subtree_cap) if row["subtree_levels_max"] > 2 else 0.0
        raw[id(sink)] = sink["raw"] - gate_cut - subtree_cut
options[f"B: gates of more than 64 registers cloned, subtree at most {subtree_cap:.3f} ns, gate delay at most {gate_cap} ns"] = raw

# free registers behind a stage like a gate
gate_mean = statistics.mean(s["gate_delay"] for s in gated)
two_level = [s["subtree_raw"] for s in gated if s["subtree_levels"] == 2]
subtree_mean = statistics.mean(two_level)
raw = dict(measured_raw)
for sink in free:
    driver = sink["driver"]
    while is_chain(driver):
        driver = cells[driver]["parent"]
    raw[id(sink)] = raw_at_input(driver) + gate_mean + subtree_mean
options[f"C: free registers behind a gate stage at their leaf (gate {gate_mean:.3f} ns, two-level subtree {subtree_mean:.3f} ns)"] = raw
gate_stage = options[list(options)[3]]
raw = dict(measured_raw)
for sink in free:
    if sink["unit"] == "u_mbist":
        raw[id(sink)] = gate_stage[id(sink)]
options["C1: only u_mbist's free registers behind a gate stage"] = raw
combined = dict(gate_stage)
for sink in gated:
    combined[id(sink)] = options[list(options)[2]][id(sink)]
options["B and C together"] = combined
combined = dict(gate_stage)
for sink in gated:
    combined[id(sink)] = options[list(options)[0]][id(sink)]
options["A1 and C together"] = combined

report.append("### Table 9. Design options on the same model\n")
report.append("Each option changes the measured raw arrivals as stated, and the model balances again. Saving is against the "
              "model's own baseline (shift 0), so it leaves aside the excess of the chains in place over the model.\n")
rows = [["baseline (measured raw tree)", fmt(base["target"]), fmt(min(measured_raw.values())), fmt(base["total"], 1),
         fmt(base["weighted"], 1), fmt(base["weighted"] * per_weighted), "-", "-", fmt(base["after"])]]
for label, raw in options.items():
    result = summarize(raw)
    saving = (base["weighted"] - result["weighted"]) * per_weighted
    relative = actual_power * (1 - result["weighted"] / base["weighted"])
    rows.append([label, fmt(result["target"]), fmt(min(raw.values())), fmt(result["total"], 1), fmt(result["weighted"], 1),
                 fmt(result["weighted"] * per_weighted), fmt(saving), fmt(relative), fmt(result["after"])])
table(["option", "latest raw ns", "earliest raw ns", "inserted delay ns", "weighted ns", "model chain power mW",
       "saving, model mW", "saving, scaled to chains in place mW", "spread after ns"], rows)

# Per-path arithmetic for the free registers
report.append("### Table 8. Free registers: chain delay on their paths against the shift\n")
report.append("Per path: the chain delay on a free register's path falls by the drop of the target, at most to nothing. "
              "The target is the latest raw arrival, of a gated register unless the shift brings the gated ones below the free ones.\n")
rows = []
raw_gated_max = max(s["raw"] for s in gated)
raw_free_max = max(s["raw"] for s in free)
for shift in (0.0, 0.5, 1.0, 1.3):
    drop = raw_gated_max - max(raw_gated_max - shift, raw_free_max)
    left = [max(0.0, s["chain_delay"] - drop) for s in free]
    rows.append([f"{shift:.1f}", fmt(drop), fmt(sum(s["chain_delay"] for s in free), 1), fmt(sum(left), 1),
                 fmt(statistics.mean(left)), sum(1 for v in left if v < 0.07)])
table(["gated paths shorter by ns", "target drop ns", "free-path chain delay now, sum ns", "left, sum ns",
       "left, mean per path ns", "free paths left without chain"], rows)

with open(os.path.join(out, "tables.md"), "w") as stream:
    stream.write("\n".join(report) + "\n")
print("clock_chains: tables in", os.path.join(out, "tables.md"))
