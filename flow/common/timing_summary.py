#!/usr/bin/env python3

import argparse
import json
import re
from pathlib import Path

ENDPOINT = re.compile(r"^(\S+)\s+\(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\((MET|VIOLATED)\)")
GROUP = re.compile(r"^max_delay/setup group (\S+)")


def read_groups(path):
    groups = {}
    group = None
    for line in Path(path).read_text().splitlines():
        match = GROUP.match(line)
        if match:
            group = match.group(1)
            groups.setdefault(group, [])
            continue
        match = ENDPOINT.match(line.strip())
        if match and group:
            groups[group].append(float(match.group(4)))
    return groups


def logic_depth(check):
    instances = []
    for point in check["source_path"]:
        instance = point.get("instance")
        if instance and (not instances or instances[-1] != instance):
            instances.append(instance)
    return max(len(instances) - 2, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("prefix")
    parser.add_argument("modes", nargs="+")
    parser.add_argument("--paths", type=int, default=5)
    parser.add_argument("--limit", action="append", default=[],
                        help="CLOCK=PS: the worst slack allowed for a clock in the given modes")
    parser.add_argument("--limit-modes", default="", help="modes that the limits hold in")
    args = parser.parse_args()

    lines = ["mode        clock      WNS (ps)   TNS (ps)  failing"]
    worst = []
    limits = dict(item.split("=") for item in args.limit)
    verdicts = []
    for mode in args.modes:
        failing = read_groups(f"{args.prefix}_{mode}_failing.txt")
        worst_by_group = read_groups(f"{args.prefix}_{mode}_groups.txt")
        for group, slacks in sorted(worst_by_group.items()):
            bad = failing.get(group, [])
            wns = min(slacks) if slacks else 0.0
            tns = sum(bad)
            lines.append(f"{mode:11s} {group:10s} {wns:9.1f} {tns:10.1f} {len(bad):8d}")
            if group in limits and mode in args.limit_modes.split():
                state = "met" if wns >= float(limits[group]) else "MISSED"
                verdicts.append(f"target {mode} {group}: WNS {wns:.1f} ps against {limits[group]} ps, {state}")
        checks = json.loads(Path(f"{args.prefix}_{mode}_paths.json").read_text()).get("checks", [])
        for check in checks:
            worst.append((check["slack"] * 1e12, mode, check))

    for mode in args.limit_modes.split():
        if mode not in args.modes:
            verdicts.append(f"target {mode}: not timed, MISSED")
    lines.append("")
    lines.extend(verdicts)
    lines.append("")
    lines.append("worst paths")
    lines.append("mode        clock      slack (ps)  depth  start -> end")
    for slack, mode, check in sorted(worst, key=lambda item: item[0])[: args.paths]:
        lines.append(f"{mode:11s} {check['path_group']:10s} {slack:10.1f} {logic_depth(check):6d}  "
                     f"{check['startpoint']} -> {check['endpoint']}")
    text = "\n".join(lines) + "\n"
    Path(f"{args.prefix}_summary.txt").write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
