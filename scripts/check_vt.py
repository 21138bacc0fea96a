#!/usr/bin/env python3

import argparse
import collections
import re
import sys
from pathlib import Path

# an instance of a kit cell: master, then instance name, then its pins
INSTANCE = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL|SRAM)\s+\S+\s*\(")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share, percent")
    args = parser.parse_args()

    try:
        text = args.netlist.read_text()
    except OSError as error:
        print(f"fault: can't read {args.netlist}: {error}")
        return 1
    counts = collections.Counter()
    for line in text.splitlines():
        match = INSTANCE.match(line)
        if match:
            counts[match.group(2)] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"fault: {args.netlist} holds no kit cell")
        return 1

    share = 100.0 * counts["SL"] / total
    names = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
    for flavor in ("R", "L", "SL", "SRAM"):
        print(f"{names[flavor]:<6}{counts[flavor]:>8}{100.0 * counts[flavor] / total:>8.1f}%")
    verdict = "met" if share <= args.limit else "MISSED"
    print(f"SLVT share {share:.1f}% of {total} cells, limit {args.limit:g}%: {verdict}")
    return 0 if share <= args.limit else 1


if __name__ == "__main__":
    sys.exit(main())
