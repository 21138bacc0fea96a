#!/usr/bin/env python3

import argparse
import collections
import re
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(R|L|SL|SRAM))\s+\S")
VOLTAGES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--plan", type=int, default=0, help="planned cell count")
    args = parser.parse_args()

    kinds = collections.Counter()
    voltages = collections.Counter()
    for line in Path(args.netlist).read_text().splitlines():
        match = INSTANCE.match(line)
        if not match:
            continue
        cell, voltage = match.groups()
        if cell.startswith(PHYSICAL):
            kinds["physical"] += 1
            continue
        kinds["total"] += 1
        voltages[VOLTAGES[voltage]] += 1
        if re.match(r"(DFF|SDF)", cell):
            kinds["flip-flops"] += 1
        elif cell.startswith("ICG"):
            kinds["clock gates"] += 1
        elif re.match(r"(BUF|INV|HB)", cell):
            kinds["buffers and inverters"] += 1
        elif cell.startswith("TIE"):
            kinds["ties"] += 1

    total = kinds["total"]
    print(f"cells {total}" + (f" ({100.0 * total / args.plan:.0f}% of the planned {args.plan})" if args.plan else ""))
    for kind in ("flip-flops", "clock gates", "buffers and inverters", "ties", "physical"):
        print(f"{kind} {kinds[kind]}")
    for voltage in ("RVT", "LVT", "SLVT", "SRAM"):
        if voltages[voltage]:
            print(f"{voltage} {voltages[voltage]} ({100.0 * voltages[voltage] / total:.1f}%)")


if __name__ == "__main__":
    main()
