#!/usr/bin/env python3
# Flow against sign-off slack

"""Compare the flow's worst endpoints with sign-off's slack at the same pins.

Usage: correlate.py FLOW_TSV SIGNOFF_TIMING_DIR [--mode func] [--limit 0.1]

FLOW_TSV comes from report_endpoints (corner, check, slack in ns, pin).
SIGNOFF_TIMING_DIR is a sign-off run's timing folder, whose
MODE/CORNER/sta.tsv files hold one slack line per endpoint.
"""

import argparse
import csv
import glob
import os
import sys

ROLES = {"slow": ("slow_*", "max", "setup"), "fast": ("fast_*", "min", "hold")}


def fail(message):
    print(f"correlate: FAIL, {message}")
    sys.exit(1)


def signoff_slacks(folder, mode, corner):
    pattern, check, kind = ROLES[corner]
    files = glob.glob(os.path.join(folder, mode, pattern, "sta.tsv"))
    if len(files) != 1:
        fail(f"expected one {mode}/{pattern}/sta.tsv under {folder}, found {len(files)}")
    slacks = {}
    worst = None
    with open(files[0]) as stream:
        for row in csv.reader(stream, delimiter="\t"):
            if row[:3] == ["worst", check] or (row[:2] == ["worst", check]):
                worst = float(row[2])
            if len(row) >= 6 and row[0] == "slack" and row[1] == check and row[2] == kind:
                pin = row[5]
                slacks[pin] = min(float(row[4]), slacks.get(pin, float("inf")))
    if not slacks or worst is None:
        fail(f"no {kind} slacks or worst line in {files[0]}")
    return slacks, worst, files[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow_tsv")
    parser.add_argument("signoff_timing")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--limit", type=float, default=0.1)
    args = parser.parse_args()

    # read the flow's endpoints
    flow = {"slow": [], "fast": []}
    with open(args.flow_tsv) as stream:
        for number, row in enumerate(csv.reader(stream, delimiter="\t"), 1):
            if len(row) != 4 or row[0] not in flow:
                fail(f"cannot parse line {number} of {args.flow_tsv}")
            flow[row[0]].append((float(row[2]), row[3]))
    status = 0
    for corner, endpoints in flow.items():
        if not endpoints:
            fail(f"no {corner} endpoints in {args.flow_tsv}")
        slacks, worst, source = signoff_slacks(args.signoff_timing, args.mode, corner)
        print(f"correlate: {corner} corner, {len(endpoints)} flow endpoints against {source}")
        flow_worst = min(slack for slack, _ in endpoints)
        print(f"correlate: worst slack, flow {flow_worst:.3f} ns, sign-off {worst:.3f} ns, "
              f"difference {flow_worst - worst:+.3f} ns")
        if abs(flow_worst - worst) > args.limit:
            print(f"correlate: {corner} worst slack differs by more than {args.limit} ns")
            status = 1
        beyond = 0
        for slack, pin in endpoints:
            if pin not in slacks:
                print(f"correlate: {pin} has no sign-off slack")
                beyond += 1
                continue
            difference = slack - slacks[pin]
            mark = "" if abs(difference) <= args.limit else "  beyond the limit"
            beyond += bool(mark)
            print(f"  {slack:8.3f} {slacks[pin]:8.3f} {difference:+7.3f}  {pin}{mark}")
        print(f"correlate: {corner} corner, {beyond} of {len(endpoints)} endpoints beyond {args.limit} ns")
        status |= beyond > 0
    print("correlate: " + ("FAIL" if status else "PASS"))
    sys.exit(status)


if __name__ == "__main__":
    main()
