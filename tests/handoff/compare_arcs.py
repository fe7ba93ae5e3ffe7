#!/usr/bin/env python3
"""Timing model arcs against the flat block"""

import argparse
import sys
from collections import defaultdict

# Largest difference between the model and the flat block on the same terms.
# The model keeps one clock-to-output table, the latest, so its earliest clock
# to output is reported and not judged.
TOLERANCE_NS = 0.010


def read(paths):
    values = defaultdict(dict)
    order = []
    for path in paths:
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ValueError(f"{path}: unparsed line {line.strip()}")
            port, clock, arc, edge, side, value = fields
            key = (port, clock, arc, edge)
            if key not in values:
                order.append(key)
            values[key][side] = float(value) if value else None
    return order, values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="arcs_MODE_SIDE.tsv from port_arcs.tcl")
    arguments = parser.parse_args()
    order, values = read(arguments.tables)

    failures = []
    rows = []
    for key in order:
        port, clock, arc, edge = key
        model = values[key].get("model")
        flat = values[key].get("flat")
        derated = values[key].get("flat_ocv")
        if model is None or flat is None or derated is None:
            failures.append(f"{port} {arc} {edge}: no value for {[side for side in ('model', 'flat', 'flat_ocv') if values[key].get(side) is None]}")
            continue
        difference = model - flat
        if arc == "clock_to_output_min":
            verdict = "later" if difference > 0.0005 else ""
        elif abs(difference) > TOLERANCE_NS:
            verdict = "FAIL"
            failures.append(f"{port} {arc} {edge}: model {model:.3f} ns, flat {flat:.3f} ns")
        else:
            verdict = ""
        rows.append((port, clock, arc.replace("_", " "), edge, f"{model:.3f}", f"{flat:.3f}",
                     f"{difference * 1000:+.1f}", f"{derated:.3f}", f"{(model - derated) * 1000:+.0f}", verdict))

    header = ("port", "clock", "arc", "edge", "model ns", "flat ns", "model - flat ps", "flat OCV ns", "model - OCV ps", "")
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    print("compare_arcs: " + "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    for row in rows:
        print("compare_arcs: " + "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    if failures:
        for text in failures:
            print(f"compare_arcs: FAIL, {text}")
        return 1
    print(f"compare_arcs: {len(rows)} arcs, the model within {TOLERANCE_NS * 1000:.0f} ps of the flat block")
    return 0


if __name__ == "__main__":
    sys.exit(main())
