#!/usr/bin/env python3
"""Compare two endpoint lists of the same netlist.

Usage: compare_endpoints.py FIRST.tsv SECOND.tsv [--limit 0.1]

Both come from route_endpoints.tcl or report_endpoints.tcl (corner, check,
slack in ns, pin), typically the global route's estimate first and the
extraction of the detailed routes second. For each corner it prints both
worst slacks and, for the worst 20 endpoints of each list, how many differ
by more than the limit from the other list's slack at the same pin, and
the mean difference. It measures and judges nothing: exit 0 unless a list
cannot be read.
"""

import argparse
import csv
import sys


def load(path):
    lists = {}
    with open(path) as stream:
        for number, row in enumerate(csv.reader(stream, delimiter="\t"), 1):
            if len(row) != 4:
                sys.exit(f"compare_endpoints: FAIL, cannot parse line {number} of {path}")
            lists.setdefault(row[0], {})[row[3]] = float(row[2])
    if set(lists) != {"slow", "fast"}:
        sys.exit(f"compare_endpoints: FAIL, {path} lacks a corner")
    return lists


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--limit", type=float, default=0.1)
    args = parser.parse_args()
    first, second = load(args.first), load(args.second)
    for corner in ("slow", "fast"):
        a, b = first[corner], second[corner]
        worst_a, worst_b = min(a.values()), min(b.values())
        print(f"{corner}: worst slack {worst_a:.3f} against {worst_b:.3f} ns ({worst_a - worst_b:+.3f})")
        for label, own, other in (("first", a, b), ("second", b, a)):
            top = sorted(own, key=own.get)[:20]
            pairs = [(a[p] - b[p]) for p in top if p in other]
            missing = sum(1 for p in top if p not in other)
            beyond = sum(1 for d in pairs if abs(d) > args.limit)
            mean = sum(pairs) / len(pairs) if pairs else float("nan")
            largest = max((abs(d) for d in pairs), default=float("nan"))
            print(f"  worst 20 of the {label}: {beyond} beyond {args.limit} ns, {missing} not in the other list, "
                  f"mean difference {mean:+.3f}, largest {largest:.3f} ns")


if __name__ == "__main__":
    main()
