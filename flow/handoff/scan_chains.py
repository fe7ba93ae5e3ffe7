#!/usr/bin/env python3
"""Scan chain description for the hand-off"""

import argparse
import re
import sys

CHAINS = 8
CHAINS_PER_GROUP = 2

PROTOCOL = """\
# Test protocol
#   Shift: stop test_clk and core_clk low, set test_mode = 1 and scan_en = 1,
#   keep core_rst_n = apb_rst_n = 1 and bist_en = 0, wait one shift period
#   (40 ns), then run test_clk at up to 100 MHz. The ring counter in
#   moco_shift_clocks is held at 0001 while scan_en is low, so the first
#   test_clk rising edge gives shift_clk0, the second shift_clk1, the third
#   shift_clk2, the fourth shift_clk3, and so on. Each shift clock is the high
#   phase of one test_clk period in four.
#   test_phase is ring bit 0. It is high in the test_clk period that ends with
#   the shift_clk0 edge.
#   Chains 2g and 2g+1 shift on shift_clk g. scan_in is sampled and scan_out
#   changes on the rising edge of that clock, with 16 ns of the 40 ns shift
#   period outside the block.
#   Capture: stop test_clk low, set scan_en = 0, wait one shift period, then
#   pulse core_clk with test_mode = 1. A register behind a clock gate captures
#   only when its enable is high.
#   Rest: the four shift clocks rest low while test_clk is stopped low, and
#   with scan_en low every group clock multiplexer selects core_clk
#   (test_mode = 1) or its functional clock (test_mode = 0).
#   scan_en holds A_MEN and A_BIST_MEN of every SRAM low, so a shift neither
#   reads nor writes the arrays.
# Registers are listed from scan_in to scan_out, so the first register listed
# takes scan_in and the last drives scan_out.
"""


def read_stitching(path):
    """Chains as the flow's stitching step recorded them"""
    chains = {}
    current = None
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        match = re.match(r"chain (\d+) group (\d+) clock (\S+) length (\d+) in (\S+) out (\S+)$", line.strip())
        if match:
            current = int(match.group(1))
            chains[current] = {
                "group": int(match.group(2)), "clock": match.group(3), "length": int(match.group(4)),
                "in": match.group(5), "out": match.group(6), "order": [],
            }
        elif line.startswith("  ") and current is not None:
            chains[current]["order"].append(line.strip())
        else:
            raise ValueError(f"unparsed stitching line: {line.strip()}")
    return chains


def read_trace(path):
    """Chains, groups and inversions traced in the netlist by tests/scan/chains.py"""
    summary = {}
    orders = {}
    outside = []
    section = None
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if line.startswith("chain "):
            section = int(fields[1])
            orders[section] = []
        elif line.startswith("registers outside"):
            section = "outside"
        elif line.startswith("  "):
            (outside if section == "outside" else orders[section]).append(fields[0])
        else:
            chain, group, length, inversions = (int(value) for value in fields[:4])
            summary[chain] = {"group": group, "length": length, "inversions": inversions}
    return summary, orders, outside


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stitching", help="scan_chains.txt of the flow")
    parser.add_argument("trace", help="chain table traced in the final netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    stitched = read_stitching(arguments.stitching)
    summary, orders, outside = read_trace(arguments.trace)
    failures = []
    if sorted(stitched) != list(range(CHAINS)) or sorted(orders) != list(range(CHAINS)):
        failures.append(f"chains {sorted(stitched)} recorded and {sorted(orders)} traced, not 0 to {CHAINS - 1}")

    # Hold the record against the netlist chain by chain
    for chain in sorted(set(stitched) & set(orders)):
        record = stitched[chain]
        group = chain // CHAINS_PER_GROUP
        expected = {"group": group, "clock": f"shift_clk{group}", "in": f"scan_in[{chain}]", "out": f"scan_out[{chain}]"}
        for key, value in expected.items():
            if record[key] != value:
                failures.append(f"chain {chain}: {key} {record[key]} recorded, {value} expected")
        if summary[chain]["group"] != group:
            failures.append(f"chain {chain}: traced on shift clock group {summary[chain]['group']}, not {group}")
        if record["order"] != orders[chain]:
            first = next((index for index, (a, b) in enumerate(zip(record["order"], orders[chain])) if a != b),
                         min(len(record["order"]), len(orders[chain])))
            failures.append(f"chain {chain}: netlist order departs from the record at position {first}")
        if record["length"] != len(record["order"]) or len(orders[chain]) != summary[chain]["length"]:
            failures.append(f"chain {chain}: lengths {record['length']}, {len(record['order'])} and {len(orders[chain])} disagree")
        print(f"scan_chains: chain {chain} group {group} length {len(orders[chain])}, "
              f"{'as recorded' if record['order'] == orders[chain] else 'DIFFERENT from the record'}")
    if failures:
        for text in failures:
            print(f"scan_chains: FAIL, {text}")
        return 1

    lengths = [len(orders[chain]) for chain in range(CHAINS)]
    with open(arguments.output, "w") as output:
        output.write("# moco scan chains\n")
        output.write("# Generated by flow/handoff/scan_chains.py from the flow's stitching record,\n")
        output.write("# checked against the chains traced in the final netlist\n#\n")
        output.write(PROTOCOL)
        output.write(f"# {CHAINS} chains, {sum(lengths)} scan registers, lengths {min(lengths)} to {max(lengths)}\n")
        output.write("#\n# chain group clock scan_in scan_out length inversions\n")
        for chain in range(CHAINS):
            record = stitched[chain]
            output.write(f"# {chain} {record['group']} {record['clock']} {record['in']} {record['out']} "
                         f"{lengths[chain]} {summary[chain]['inversions']}\n")
        for chain in range(CHAINS):
            record = stitched[chain]
            output.write(f"\nchain {chain} group {record['group']} clock {record['clock']} in {record['in']} "
                         f"out {record['out']} length {lengths[chain]} inversions {summary[chain]['inversions']}\n")
            for name in orders[chain]:
                output.write(f"  {name}\n")
        output.write("\n# registers on no chain (the shift clock ring counter, clocked by test_clk)\n")
        for name in outside:
            output.write(f"# {name}\n")
    print(f"scan_chains: {arguments.output}, {CHAINS} chains, lengths {min(lengths)} to {max(lengths)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
