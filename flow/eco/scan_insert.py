#!/usr/bin/env python3
# Scan chain list after a metal-only patch

import json
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scan_insert.py BASE_CHAINS PATCH_JSON OUTPUT")
    base, patch_file, output = sys.argv[1:]
    lines = open(base).read().splitlines()
    registers = json.load(open(patch_file))["registers"]
    for register in registers:
        after = register["scan_after"]
        places = [i for i, line in enumerate(lines) if line.strip() == after]
        if len(places) != 1:
            sys.exit(f"scan_insert: FAIL {after} is on the chain list {len(places)} times")
        lines.insert(places[0] + 1, "  " + register["instance"])

        # lengthen the chain whose register list holds it
        header = max(i for i, line in enumerate(lines[:places[0]]) if line.startswith("chain "))
        match = re.search(r"length (\d+)", lines[header])
        if not match:
            sys.exit(f"scan_insert: FAIL no length in '{lines[header]}'")
        lines[header] = lines[header].replace(match.group(0), f"length {int(match.group(1)) + 1}")
        print(f"scan_insert: {register['instance']} after {after} in {lines[header].split(' in ')[0]}")
    with open(output, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
