#!/usr/bin/env python3

import argparse
import csv
import re
import statistics
import sys
from pathlib import Path

NAME = re.compile(r"arrivals_(?P<mode>\w+?)_(?P<corner>slow|typical|fast)\.tsv$")


def read_arrivals(path):
    match = NAME.search(path.name)
    if not match:
        raise ValueError(f"{path}: the name gives no mode and corner")
    rows = []
    with path.open(newline="") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows.append((row["clock"], row["domain"], row["pin"], float(row["early_ps"]), float(row["late_ps"])))
    if not rows:
        raise ValueError(f"{path}: no arrivals")
    return match["mode"], match["corner"], rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", type=Path, help="arrival tables, arrivals_MODE_CORNER.tsv")
    parser.add_argument("--clocks", nargs="+", required=True, help="the port clocks, one a rate")
    parser.add_argument("--forwarded", required=True, help="the forwarded clock's output")
    parser.add_argument("--skew", type=float, required=True, help="largest spread of the registers, ps")
    parser.add_argument("--insertion", type=float, required=True, help="latest arrival from the pin, ps")
    parser.add_argument("--lead", type=float, nargs=2, required=True,
                        help="least and most lead of the forwarded clock on the mean register arrival, ps")
    parser.add_argument("--lead-corner", default="slow",
                        help="corner of the lead, which scales with the top's buffers at the others")
    args = parser.parse_args()

    lines = [f"{'mode':<11}{'corner':<9}{'clock':<8}{'registers':>10}{'mean':>9}{'skew':>8}{'latest':>9}{'lead':>8}"]
    faults = []
    seen = set()
    for path in args.tables:
        try:
            mode, corner, rows = read_arrivals(path)
        except (OSError, KeyError, ValueError) as error:
            faults.append(f"can't read {path}: {error}")
            continue
        for clock in args.clocks:
            registers = [(early, late) for name, domain, _, early, late in rows if name == clock and domain == "port"]
            if not registers:
                continue
            seen.add(clock)
            middles = [(early + late) / 2 for early, late in registers]
            mean = statistics.mean(middles)
            skew = max(middles) - min(middles)
            latest = max(late for _, late in registers)
            outputs = [(early + late) / 2 for _, domain, pin, early, late in rows
                       if domain == "output" and pin == args.forwarded]
            lead = mean - outputs[0] if outputs else None
            shown = "-" if lead is None else f"{lead:.1f}"
            lines.append(f"{mode:<11}{corner:<9}{clock:<8}{len(registers):>10}{mean:>9.1f}{skew:>8.1f}{latest:>9.1f}{shown:>8}")
            label = f"{mode} {corner} {clock}"
            if skew > args.skew:
                faults.append(f"{label}: skew {skew:.1f} ps over {args.skew:g} ps")
            if latest > args.insertion:
                faults.append(f"{label}: insertion {latest:.1f} ps over {args.insertion:g} ps")
            if lead is None:
                faults.append(f"{label}: no arrival at {args.forwarded}")
            elif corner == args.lead_corner and not args.lead[0] <= lead <= args.lead[1]:
                faults.append(f"{label}: {args.forwarded} leads the registers by {lead:.1f} ps, "
                              f"outside {args.lead[0]:g} to {args.lead[1]:g} ps")
    for clock in args.clocks:
        if clock not in seen:
            faults.append(f"no table holds registers of {clock}")

    print("\n".join(lines))
    for fault in faults:
        print(f"fault: {fault}")
    print(f"clock check: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
