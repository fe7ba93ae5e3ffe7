#!/usr/bin/env python3
"""Fit the flow's layer and wire RC to the kit's extraction of a routed run.

Usage: fit_layer_rc.py ROUTED.tsv GLOBAL.tsv EXTRACTED.spef CAP_SCALE OUT.tcl [--source TEXT]

ROUTED.tsv comes from wire_lengths.py on the detailed-routed database that
the SPEF was extracted from, GLOBAL.tsv from global_lengths.tcl on the
global-routed database before it (the same netlist). CAP_SCALE is the
factor that the SPEF's capacitance was scaled by (1.12 for the slow
corner), so that the fit is nominal, as the corners scale it again in
corner_rc.tcl.

The platform's setRC.tcl gives Metal5 0.086 fF/um and Metal2 2.5 ohm/um.
On this block the kit's extraction rules give about twice that capacitance
on Metal5 and a fifth of that resistance on Metal2, so the global route's
estimate missed single endpoints by up to 0.9 ns (runs/corners.rst).

Layer RC (the global route's estimate): least squares of each net's
extracted total capacitance over its global-route length on Metal2 to
Metal5, so that the estimate, not the drawn wire, meets the extraction.
The global route counts a 2-pin net of 40 to 60 um 20 to 35% longer than
the router draws it (7.2 um cells), and via capacitance has no term of its
own; both fall into the layers' values. Unweighted, so the nets that carry
the most capacitance count most. Resistance: least squares of each net's
summed segment resistance over its global-route length by layer and its
via count, on nets of 20 um and more.
Wire RC (placement estimates, which take Steiner lengths rather than global
routes): extracted total over routed total length, signal and clock nets
apart, except the clock nets' resistance.
Clock wire resistance: least squares of each clock net's summed segment
resistance over its routed length and its via count, and the length term
alone. The total over the length counts every via and pin stub of the short
leaf nets into each micron (2.3 ohm/um on closing run 1, against 0.44 ohm/um
of wire), so the placement estimate made long clock wires up to 0.4 ns
slower than the extraction and the tree's balancer padded the wrong branches
(runs/clock-skew.rst). A placement estimate has no via term, and a via's
resistance matters little beside a clock buffer's, so it is left out.
"""

import argparse
import re
import sys

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
VIAS = ["Via1", "Via2", "Via3", "Via4"]


def fail(message):
    sys.exit(f"fit_layer_rc: FAIL, {message}")


def read_spef(path):
    """Total capacitance (fF) and summed resistance (ohm) of each net."""
    names = {}
    caps = {}
    resistances = {}
    cap_unit = res_unit = None
    net = None
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_unit = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_unit = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit.upper()]
            elif line.startswith("*D_NET"):
                words = line.split()
                net = names.get(words[1], words[1]).replace("\\", "")
                caps[net] = float(words[2]) * cap_unit
                resistances[net] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                net = section = None
            elif line.startswith("*CONN") or line.startswith("*CAP"):
                section = None
            elif net is None:
                match = re.match(r"(\*\d+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2)
            elif section == "res":
                words = line.split()
                if len(words) >= 4:
                    resistances[net] += float(words[3]) * res_unit
    if cap_unit is None or res_unit is None or not caps:
        fail(f"no units or nets in {path}")
    return caps, resistances


def read_lengths(path):
    nets = {}
    with open(path) as stream:
        for line in stream:
            name, kind, fields, vias = line.rstrip("\n").split("\t")
            lengths = {}
            for field in fields.split():
                layer, um = field.split("=")
                lengths[layer] = float(um)
            nets[name.replace("\\", "")] = (kind, lengths, int(vias))
    if not nets:
        fail(f"no nets in {path}")
    return nets


def solve(rows, values, weights):
    """Weighted least squares by the normal equations."""
    size = len(rows[0])
    matrix = [[0.0] * (size + 1) for _ in range(size)]
    for row, value, weight in zip(rows, values, weights):
        for i in range(size):
            for j in range(size):
                matrix[i][j] += weight * row[i] * row[j]
            matrix[i][size] += weight * row[i] * value
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(matrix[r][column]))
        if abs(matrix[pivot][column]) < 1e-12:
            fail("singular fit: a layer carries no length")
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        for r in range(size):
            if r != column:
                factor = matrix[r][column] / matrix[column][column]
                for c in range(column, size + 1):
                    matrix[r][c] -= factor * matrix[column][c]
    return [matrix[i][size] / matrix[i][i] for i in range(size)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("global_routes")
    parser.add_argument("spef")
    parser.add_argument("cap_scale", type=float)
    parser.add_argument("out")
    parser.add_argument("--source", default="")
    args = parser.parse_args()

    routed = read_lengths(args.routed)
    nets = read_lengths(args.global_routes)
    caps, resistances = read_spef(args.spef)

    cap_rows, cap_values, cap_weights = [], [], []
    res_rows, res_values = [], []
    totals = {"SIGNAL": [0.0, 0.0, 0.0], "CLOCK": [0.0, 0.0, 0.0]}
    matched = 0
    for name, (kind, lengths, vias) in nets.items():
        if name not in caps:
            continue
        matched += 1
        row = [lengths.get(layer, 0.0) for layer in LAYERS]
        length = sum(row)
        cap = caps[name] / args.cap_scale
        if length < 1.0 or cap <= 0.0:
            continue
        cap_rows.append(row)
        cap_values.append(cap)
        cap_weights.append(1.0)
        if length >= 20.0:
            res_rows.append(row + [float(vias)])
            res_values.append(resistances[name])
    if matched < 0.8 * len(nets):
        fail(f"only {matched} of {len(nets)} globally routed nets found in {args.spef}")
    matched = 0
    for name, (kind, lengths, vias) in routed.items():
        if name not in caps:
            continue
        matched += 1
        totals[kind][0] += sum(lengths.get(layer, 0.0) for layer in LAYERS)
        totals[kind][1] += caps[name] / args.cap_scale
        totals[kind][2] += resistances[name]
    if matched < 0.9 * len(routed):
        fail(f"only {matched} of {len(routed)} routed nets found in {args.spef}")
    clock_rows, clock_values = [], []
    for name, (kind, lengths, vias) in routed.items():
        length = sum(lengths.get(layer, 0.0) for layer in LAYERS)
        if kind == "CLOCK" and name in resistances and length >= 1.0:
            clock_rows.append([length, float(vias)])
            clock_values.append(resistances[name])
    if len(clock_rows) < 10:
        fail(f"only {len(clock_rows)} routed clock nets to fit")
    clock_res_per_um, clock_via_res = solve(clock_rows, clock_values, [1.0] * len(clock_rows))
    if clock_res_per_um <= 0.0:
        fail(f"the clock wire resistance is not positive: {clock_res_per_um}")

    cap_per_um = solve(cap_rows, cap_values, cap_weights)
    res_fit = solve(res_rows, res_values, [1.0] * len(res_rows))
    res_per_um, via_res = res_fit[:4], res_fit[4]
    if min(cap_per_um + res_per_um + [via_res]) <= 0.0:
        fail(f"a fitted value is not positive: C {cap_per_um}, R {res_per_um}, via {via_res}")
    for kind, (length, _, _) in totals.items():
        if length <= 0.0:
            fail(f"no {kind.lower()} nets with routes")

    # OpenROAD takes kohm and pF per micron, as the platform's setRC.tcl
    lines = [
        "# Layer and wire RC fitted to the kit's extraction of a routed run",
        "# Generated by flow/scripts/fit_layer_rc.py; do not edit.",
        f"# Source: {args.source}" if args.source else "# Source: not given",
        f"# layer RC: {len(cap_rows)} nets in the capacitance fit, {len(res_rows)} in the resistance fit,",
        "# on global-route lengths; wire RC: totals over routed lengths, clock",
        f"# resistance fitted on {len(clock_rows)} clock nets with a via term"
        f" ({clock_via_res:.1f} ohm a via, left out)",
    ]
    for layer, cap, res in zip(LAYERS, cap_per_um, res_per_um):
        lines.append(f"set_layer_rc -layer {layer} -resistance {res * 1e-3:.5E} -capacitance {cap * 1e-3:.5E}")
    for via in VIAS:
        lines.append(f"set_layer_rc -via {via} -resistance {via_res * 1e-3:.5E}")
    for kind, flag in (("SIGNAL", "-signal"), ("CLOCK", "-clock")):
        length, cap, res = totals[kind]
        per_um = clock_res_per_um if kind == "CLOCK" else res / length
        lines.append(f"set_wire_rc {flag} -resistance {per_um * 1e-3:.5E} -capacitance {cap / length * 1e-3:.5E}")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines[6:]))


if __name__ == "__main__":
    main()
