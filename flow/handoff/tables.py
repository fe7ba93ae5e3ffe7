#!/usr/bin/env python3
"""Integration tables from the hand-off timing models.

Usage: tables.py VIEWS MEANS.tsv

Reads moco_func_CORNER.lib and moco_shift_CORNER.lib in VIEWS and the mean
clock arrivals that mean_arrival.tcl printed (MEANS.tsv, lines
MEAN mode corner clock ns), and prints the clock and port tables of the
integration notes (doc/integration.rst, Clocks and resets, Port timing):
- insertion: the model's min_clock_tree_path and max_clock_tree_path of
  each clock pin, and the mean arrival at the registers;
- setup and hold: the worst (largest) value over the group's pins and
  table entries;
- clock to output: cell_rise and cell_fall against the output load,
  interpolated at 10 fF, smallest and largest over the group.
"""

import re
import sys

CORNERS = ["slow", "typ", "fast"]
GROUPS = [
    ("input link", "func", r"^in_(valid|data|slot|bin|last)", "setup"),
    ("out_ready", "func", r"^out_ready$", "setup"),
    ("APB inputs", "func", r"^apb_p(sel|enable|write|addr|wdata)", "setup"),
    ("in_ready", "func", r"^in_ready$", "output"),
    ("output link", "func", r"^out_(valid|data|slot|bin|last)", "output"),
    ("APB outputs", "func", r"^apb_p(rdata|ready|slverr)", "output"),
    ("bist_done, bist_fail", "func", r"^bist_(done|fail)$", "output"),
    ("scan_in (shift)", "shift", r"^scan_in", "setup"),
    ("scan_out (shift)", "shift", r"^scan_out", "output"),
    ("test_phase (shift)", "shift", r"^test_phase$", "output"),
]


def fail(message):
    sys.exit(f"tables: FAIL, {message}")


def parse(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    index = None
    match = re.search(r'variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\)', text)
    if match:
        index = [float(x) for x in match.group(1).split(",")]
    pins = {}
    for pin in re.finditer(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        arcs = []
        for timing in re.finditer(r"timing\(\) \{(.*?)\n      \}", pin.group(2), re.S):
            body = timing.group(1)
            kind = re.search(r"timing_type : (\w+)", body)
            tables = [(t.group(1), [float(x) for x in t.group(2).split(",")])
                      for t in re.finditer(r'(\w+)\((?:scalar|\w+)\) \{.*?values\("([^"]+)"', body, re.S)]
            arcs.append((kind.group(1) if kind else "combinational", tables))
        pins[pin.group(1)] = arcs
    if not pins:
        fail(f"no pins in {path}")
    return pins, index


def at_load(values, index, load=0.010):
    if index is None or len(values) != len(index):
        fail("a clock-to-output table without its load index")
    for i in range(len(index) - 1):
        if index[i] <= load <= index[i + 1]:
            return values[i] + (values[i + 1] - values[i]) * (load - index[i]) / (index[i + 1] - index[i])
    fail(f"{load} pF lies outside the load index {index}")


def main():
    if len(sys.argv) != 3:
        fail("usage: tables.py VIEWS MEANS.tsv")
    views, means_file = sys.argv[1:]
    means = {}
    for line in open(means_file):
        words = line.split()
        if words and words[0] == "MEAN":
            means[(words[1], words[2], words[3])] = float(words[4])
    models = {(mode, corner): parse(f"{views}/moco_{mode}_{corner}.lib")
              for mode in ("func", "shift") for corner in CORNERS}

    print("clock insertion (min to max), mean arrival at the registers, ns")
    for clock, mode in (("core_clk", "func"), ("apb_clk", "func"), ("test_clk", "shift")):
        cells = []
        for corner in CORNERS:
            pins, _ = models[(mode, corner)]
            paths = {kind: [x for _, values in tables for x in values]
                     for kind, tables in pins.get(clock, []) if "clock_tree_path" in kind}
            if "min_clock_tree_path" not in paths or "max_clock_tree_path" not in paths:
                fail(f"no clock tree paths on {clock} in the {mode} model at {corner}")
            text = f"{min(paths['min_clock_tree_path']):.2f} to {max(paths['max_clock_tree_path']):.2f}"
            if (mode, corner, clock) in means:
                text += f", {means[(mode, corner, clock)]:.2f}"
            cells.append(text)
        print(f"{clock:10s} " + " | ".join(cells))
    cells = []
    for corner in CORNERS:
        group = [means.get(("shift", corner, f"shift_clk{g}")) for g in range(4)]
        if None in group:
            fail(f"no mean arrival of a shift clock at {corner}")
        cells.append(", ".join(f"{x:.2f}" for x in group))
    print(f"{'shift_clk':10s} " + " | ".join(cells))

    print("\nport timing, ns (setup, hold; or clock to output at 10 fF)")
    for name, mode, pattern, kind in GROUPS:
        cells = []
        for corner in CORNERS:
            pins, index = models[(mode, corner)]
            setup, hold, output = [], [], []
            for pin, arcs in pins.items():
                if not re.search(pattern, pin):
                    continue
                for timing, tables in arcs:
                    if timing.startswith("setup") or timing.startswith("recovery"):
                        setup += [max(values) for _, values in tables]
                    elif timing.startswith("hold") or timing.startswith("removal"):
                        hold += [max(values) for _, values in tables]
                    elif timing.startswith("rising_edge") or timing.startswith("falling_edge"):
                        output += [at_load(values[:len(index)], index)
                                   for table, values in tables if table.startswith("cell_")]
            if kind == "setup":
                if not setup or not hold:
                    fail(f"no setup or hold arcs for {name} at {corner}")
                cells.append(f"{max(setup):.2f}, {max(hold):.2f}")
            else:
                if not output:
                    fail(f"no clock-to-output arcs for {name} at {corner}")
                cells.append(f"{min(output):.2f} to {max(output):.2f}")
        print(f"{name:22s} " + " | ".join(cells))


if __name__ == "__main__":
    main()
