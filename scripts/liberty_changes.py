#!/usr/bin/env python3
"""Lists the timing arcs and pin capacitances of a block's Liberty view that differ
between two builds, largest change first."""

import argparse
import re
import sys

GROUP = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'(related_pin|timing_type)\s*:\s*"?([^";]+)"?\s*;')
VALUES = re.compile(r'(values|capacitance|rise_capacitance|fall_capacitance)\s*[:(]\s*(.*)')
NUMBER = re.compile(r'-?\d+\.?\d*(?:[eE]-?\d+)?')
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
          "rise_constraint", "fall_constraint")


def read_view(path):
    """Numbers of every arc table and capacitance, keyed by pin, related pin, type and table."""
    entries = {}
    stack = []
    related = ""
    kind = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            group = GROUP.match(text)
            if group:
                stack.append((group.group(1), group.group(2).strip('"')))
                if group.group(1) == "timing":
                    related = ""
                    kind = ""
                continue
            if text.startswith("}"):
                if not stack:
                    raise ValueError(f"{path}: unbalanced braces")
                stack.pop()
                continue
            attribute = ATTRIBUTE.match(text)
            if attribute:
                if attribute.group(1) == "related_pin":
                    related = attribute.group(2)
                else:
                    kind = attribute.group(2)
                continue
            values = VALUES.match(text)
            if not values:
                continue
            pins = [name for group, name in stack if group in ("pin", "bus")]
            if not pins:
                continue
            tables = [group for group, _ in stack if group in TABLES]
            in_timing = any(group == "timing" for group, _ in stack)
            if values.group(1) == "values" and not tables:
                continue
            key = (pins[-1], related if in_timing else "", kind if in_timing else "",
                   tables[-1] if tables else values.group(1))
            entries.setdefault(key, []).extend(float(number) for number in NUMBER.findall(values.group(2)))
    if stack:
        raise ValueError(f"{path}: unbalanced braces")
    return entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--threshold", type=float, default=0.1,
                        help="smallest change listed, in the view's units")
    parser.add_argument("--count", type=int, default=20, help="rows listed")
    args = parser.parse_args()

    before = read_view(args.before)
    after = read_view(args.after)
    if not before or not after:
        print("FAIL: no timing arcs read")
        return 1

    changes = []
    for key in sorted(set(before) | set(after)):
        if key not in before or key not in after or len(before[key]) != len(after[key]):
            changes.append((float("inf"), key))
            continue
        largest = max((new - old for old, new in zip(before[key], after[key])), key=abs, default=0.0)
        if abs(largest) >= args.threshold:
            changes.append((largest, key))
    changes.sort(key=lambda change: (-abs(change[0]), change[1]))

    print(f"{len(before)} tables before, {len(after)} after, {len(changes)} differ by {args.threshold} or more")
    print(f"{'pin':28} {'related pin':12} {'type':16} {'table':16} {'largest change':>14}")
    for largest, (pin, related, kind, table) in changes[:args.count]:
        shown = "reshaped" if largest == float("inf") else f"{largest:+.3f}"
        print(f"{pin:28} {related:12} {kind:16} {table:16} {shown:>14}")
    reshaped = [key for largest, key in changes if largest == float("inf")]
    print(f"tables added, removed or of another size: {len(reshaped)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
