#!/usr/bin/env python3
"""Worst setup and hold slack of chosen endpoints in two sign-off runs of one level,
for every mode and corner that both runs timed."""

import argparse
import fnmatch
import os
import sys


def read_slacks(run):
    """(mode, corner, check, endpoint) -> (slack in ps, startpoint) from a run's timing folder."""
    slacks = {}
    timing = os.path.join(run, "timing")
    if not os.path.isdir(timing):
        raise FileNotFoundError(f"{timing} is missing")
    for mode in sorted(os.listdir(timing)):
        for corner in sorted(os.listdir(os.path.join(timing, mode))):
            path = os.path.join(timing, mode, corner, "sta.tsv")
            if not os.path.isfile(path):
                continue
            with open(path) as handle:
                for line in handle:
                    fields = line.rstrip("\n").split("\t")
                    if fields[0] != "slack":
                        continue
                    if len(fields) < 7:
                        raise ValueError(f"{path}: unparsed slack line: {line.strip()}")
                    check = "setup" if fields[1] == "max" else "hold"
                    slacks[(mode, corner, check, fields[5])] = (float(fields[4]) * 1000.0, fields[6])
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="sign-off folder of the first run")
    parser.add_argument("--after", required=True, help="sign-off folder of the second run")
    parser.add_argument("--endpoint", action="append", required=True, help="endpoint pattern, * allowed")
    args = parser.parse_args()

    before = read_slacks(args.before)
    after = read_slacks(args.after)
    print(f"{'mode':11} {'corner':6} {'check':6} {'endpoint':40} {'before':>9} {'after':>9} {'change':>8}  startpoint after")
    found = 0
    for pattern in args.endpoint:
        keys = sorted(key for key in after if fnmatch.fnmatchcase(key[3], pattern))
        if not keys:
            print(f"FAIL: no endpoint matches {pattern} in {args.after}")
            return 1
        for key in keys:
            if key not in before:
                print(f"FAIL: {key[3]} has no {key[2]} slack in {key[0]} at {key[1]} in {args.before}")
                return 1
            old, _ = before[key]
            new, start = after[key]
            mode, corner, check, endpoint = key
            print(f"{mode:11} {corner:6} {check:6} {endpoint:40} {old:9.1f} {new:9.1f} {new - old:+8.1f}  {start}")
            found += 1
    print(f"{found} endpoint slacks compared")
    return 0


if __name__ == "__main__":
    sys.exit(main())
