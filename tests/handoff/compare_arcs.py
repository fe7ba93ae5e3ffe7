#!/usr/bin/env python3
"""Timing model arcs against the flat block"""

import argparse
import sys
from collections import defaultdict

# Largest difference between a model and the flat block on the same terms.
# The model without variation keeps one clock-to-output table, the latest, so
# its earliest clock to output is reported and not judged. The late and early
# models are judged on every arc against the block with the derates on.
TOLERANCE_NS = 0.010
SIDES = ("model", "flat", "model_ocv", "flat_ocv")


def read(paths):
    values = defaultdict(dict)
    order = []
    for path in paths:
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                raise ValueError(f"{path}: unparsed line {line.strip()}")
            mode, corner, port, clock, arc, edge, side, value = fields
            if side not in SIDES:
                raise ValueError(f"{path}: unknown side {side}")
            key = (mode, corner, port, clock, arc, edge)
            if key not in values:
                order.append(key)
            values[key][side] = float(value) if value else None
    return order, values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tables", nargs="+", help="arcs_MODE_CORNER_SIDE.tsv from port_arcs.tcl")
    arguments = parser.parse_args()
    order, values = read(arguments.tables)

    failures = []
    rows = []
    worst = {}
    for key in order:
        mode, corner, port, clock, arc, edge = key
        missing = [side for side in SIDES if values[key].get(side) is None]
        if missing:
            failures.append(f"{mode} {corner} {port} {arc} {edge}: no value for {', '.join(missing)}")
            continue
        model, flat, model_ocv, flat_ocv = (values[key][side] for side in SIDES)
        plain = model - flat
        varied = model_ocv - flat_ocv
        before = model - flat_ocv
        verdict = []
        if arc == "clock_to_output_min":
            if plain > 0.0005:
                verdict.append("plain later")
        elif abs(plain) > TOLERANCE_NS:
            verdict.append("FAIL plain")
            failures.append(f"{mode} {corner} {port} {arc} {edge}: model {model:.3f} ns, flat {flat:.3f} ns")
        if abs(varied) > TOLERANCE_NS:
            verdict.append("FAIL variation")
            failures.append(f"{mode} {corner} {port} {arc} {edge}: late and early models {model_ocv:.3f} ns, "
                            f"flat with derates {flat_ocv:.3f} ns")
        summary = worst.setdefault((mode, corner), [0.0, 0.0, 0.0, 0])
        if arc != "clock_to_output_min":
            summary[0] = max(summary[0], abs(plain))
        summary[1] = max(summary[1], abs(before))
        summary[2] = max(summary[2], abs(varied))
        summary[3] += 1
        rows.append((mode, corner, port, clock, arc.replace("_", " "), edge,
                     f"{model:.3f}", f"{flat:.3f}", f"{plain * 1000:+.1f}",
                     f"{model_ocv:.3f}", f"{flat_ocv:.3f}", f"{varied * 1000:+.1f}",
                     f"{before * 1000:+.0f}", ", ".join(verdict)))

    if not rows:
        failures.append("no arc compared")
    header = ("mode", "corner", "port", "clock", "arc", "edge", "model ns", "flat ns", "diff ps",
              "late/early ns", "flat OCV ns", "diff ps", "model - flat OCV ps", "")
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    for row in [header] + rows:
        print("compare_arcs: " + "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())

    print("compare_arcs: worst difference per mode and corner, in ps")
    print("compare_arcs: mode     corner  arcs  model - flat  model - flat OCV  late/early - flat OCV")
    for (mode, corner), (plain, before, varied, count) in worst.items():
        print(f"compare_arcs: {mode:<8} {corner:<7} {count:>4}  {plain * 1000:>12.1f}  {before * 1000:>16.0f}"
              f"  {varied * 1000:>21.1f}")
    if failures:
        for text in failures:
            print(f"compare_arcs: FAIL, {text}")
        return 1
    print(f"compare_arcs: {len(rows)} arcs in {len(worst)} modes and corners, the models within "
          f"{TOLERANCE_NS * 1000:.0f} ps of the flat block, the late and early models with the derates on")
    return 0


if __name__ == "__main__":
    sys.exit(main())
