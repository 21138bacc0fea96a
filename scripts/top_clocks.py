#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

ROW = re.compile(r"^(\S+)\s+(\S+)\s+(registers|macros|write stage|SRAM wclk)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)")
PARTITION = re.compile(r"^(\S+)\s+(\S+)\s+partition\s+-\s+(-?[\d.]+)\s+write stage ([-+][\d.]+) ps, SRAM wclk ([-+][\d.]+) ps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="clock reports of the finished top, one a mode and corner")
    parser.add_argument("--fabric-skew", type=float, required=True, help="ps")
    parser.add_argument("--fabric-insertion", type=float, required=True, help="ps, latest arrival at a register or an SRAM read clock")
    parser.add_argument("--write-offset", type=float, required=True, help="ps, either way of the partition's registers")
    args = parser.parse_args()

    failures = 0
    print(f"{'report':36s} {'check':28s} {'figure':>10s} {'limit':>8s}")
    for path in args.reports:
        name = Path(path).stem
        rows = []
        for line in Path(path).read_text().splitlines():
            row = ROW.match(line)
            if row and row.group(2) == "fclk" and row.group(3) == "registers":
                rows.append(("fclk skew (ps)", float(row.group(6)), args.fabric_skew))
                rows.append(("fclk insertion (ps)", float(row.group(8)), args.fabric_insertion))
            if row and row.group(2) == "fclk" and row.group(3) == "macros":
                rows.append(("fclk insertion, SRAM (ps)", float(row.group(8)), args.fabric_insertion))
            offsets = PARTITION.match(line)
            if offsets:
                clock = offsets.group(2)
                rows.append((f"{clock} write stage (ps)", float(offsets.group(4)), args.write_offset))
                rows.append((f"{clock} SRAM wclk (ps)", float(offsets.group(5)), args.write_offset))
        if not rows:
            print(f"{name:36s} no clock figures")
            failures += 1
        for check, figure, limit in rows:
            bad = abs(figure) > limit
            failures += bad
            print(f"{name:36s} {check:28s} {figure:10.1f} {limit:8.1f}{'  MISSED' if bad else ''}")
    print(f"{failures} figures miss their targets")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
