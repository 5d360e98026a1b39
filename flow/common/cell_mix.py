#!/usr/bin/env python3
"""Count the cells of a flat gate netlist by threshold-voltage flavour."""
import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*(\w+)\s+(\S+)\s*\(")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def count_cells(path, top):
    counts = Counter()
    in_top = False
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                in_top = line.split()[1].split("(")[0] == top
                continue
            if not in_top:
                continue
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            flavour = FLAVOUR.search(match.group(1))
            counts[flavour.group(1) if flavour else "macro or other"] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--slvt-limit", type=float, help="fail above this share of SLVT cells, in percent")
    args = parser.parse_args()

    counts = count_cells(args.netlist, args.top)
    total = sum(counts.values())
    if not total:
        sys.exit(f"no cells of {args.top} found in {args.netlist}")
    print(f"cells {total}")
    for flavour, count in sorted(counts.items()):
        print(f"cells_{flavour.replace(' ', '_')} {count} {100.0 * count / total:.1f}%")
    slvt = 100.0 * counts["SL"] / total
    if args.slvt_limit is not None and slvt > args.slvt_limit:
        sys.exit(f"SLVT share {slvt:.1f}% is over {args.slvt_limit}%")


if __name__ == "__main__":
    main()
