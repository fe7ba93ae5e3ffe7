#!/usr/bin/env python3
"""Error of estimated core_clk arrivals against an extraction's.

Usage: compare_arrivals.py EXTRACTED.tsv ESTIMATED.tsv [ESTIMATED.tsv ...]

Each file comes from clock_arrivals.tcl. For the core_clk registers (the APB
registers, the shift clock divider and the macros left out), it prints the
range and the 5th to 95th percentile spread of estimated minus extracted
arrival, and the spread of the estimate itself. The range of that error is
what the tree's balancer, which works on the estimate, cannot see.
"""
import sys


def load(path):
    pins = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                sys.exit(f"compare_arrivals: FAIL, {path} line {number} has {len(fields)} fields")
            pins[fields[1]] = (fields[0], float(fields[2]))
    if not pins:
        sys.exit(f"compare_arrivals: FAIL, no pins in {path}")
    return pins


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    extracted = load(sys.argv[1])
    registers = [pin for pin, (kind, _) in extracted.items() if kind == "R"
                 and not pin.startswith(("u_shift_clocks", "u_apb")) and "u_macro" not in pin]
    for path in sys.argv[2:]:
        estimated = load(path)
        common = [pin for pin in registers if pin in estimated]
        if len(common) < 0.99 * len(registers):
            sys.exit(f"compare_arrivals: FAIL, {path} has {len(common)} of {len(registers)} registers")
        errors = sorted(estimated[pin][1] - extracted[pin][1] for pin in common)
        times = [estimated[pin][1] for pin in common]
        low, high = errors[len(errors) * 5 // 100], errors[len(errors) * 95 // 100]
        print(f"{path}: {len(common)} registers, error {errors[0]:+.3f} to {errors[-1]:+.3f} ns "
              f"(range {errors[-1] - errors[0]:.3f}, 5th to 95th percentile {high - low:.3f}), "
              f"estimated spread {max(times) - min(times):.3f} ns")


if __name__ == "__main__":
    main()
