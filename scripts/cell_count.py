#!/usr/bin/env python3
"""Cell count of a synthesized level"""

import argparse
import re
import sys

VT = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stat", help="synth_stat.txt from the flow's synthesis")
    parser.add_argument("level", help="name used in the printed figures")
    args = parser.parse_args()

    cells = 0
    macros = {}
    flavours = {name: 0 for name in VT.values()}
    flops = 0
    gates = 0
    row = re.compile(r"^\s+(\d+)\s+([0-9.]+(?:E[+-]\d+)?)\s+(\S+)$")
    with open(args.stat) as handle:
        for line in handle:
            match = row.match(line)
            if not match:
                continue
            count, cell = int(match.group(1)), match.group(3)
            if cell == "cells":
                continue
            standard = re.match(r"(\w+?)_ASAP7_75t_(R|L|SL)$", cell)
            if not standard:
                macros[cell] = macros.get(cell, 0) + count
                continue
            cells += count
            flavours[VT[standard.group(2)]] += count
            if standard.group(1).startswith(("DFF", "SDF")):
                flops += count
            if standard.group(1).startswith("ICG"):
                gates += count
    if not cells:
        print(f"cell count: no standard cells found in {args.stat}")
        return 1

    print(f"FIGURE {args.level}_cells {cells}")
    print(f"FIGURE {args.level}_flops {flops}")
    print(f"FIGURE {args.level}_clock_gates {gates}")
    for name, count in flavours.items():
        print(f"FIGURE {args.level}_{name.lower()}_pct {100.0 * count / cells:.1f}")
    for name, count in sorted(macros.items()):
        print(f"FIGURE {args.level}_macros_{name} {count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
