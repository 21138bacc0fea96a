#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CELL_TYPE = re.compile(r'^\s*\(CELLTYPE\s+"([^"]+)"\s*\)\s*$')
INSTANCE = re.compile(r'^\s*\(INSTANCE\s*(\S*?)\s*\)\s*$')
WIRE = re.compile(r'^\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s+(.*)\)\s*$')


def depth_change(line):
    """Parentheses opened less those closed, outside quotes and escaped characters."""
    if "\\" not in line and '"' not in line:
        return line.count("(") - line.count(")")
    change = 0
    quoted = False
    escaped = False
    for char in line:
        if escaped:
            escaped = False
        elif char == "\\":
            escaped = True
        elif char == '"':
            quoted = not quoted
        elif not quoted and char == "(":
            change += 1
        elif not quoted and char == ")":
            change -= 1
    return change


def split_pin(name):
    """Instance and pin of a hierarchical pin name; the last unescaped divider separates them."""
    for index in range(len(name) - 1, -1, -1):
        if name[index] == "." and (index == 0 or name[index - 1] != "\\"):
            return name[:index], name[index + 1:]
    return "", name


def cells(path):
    """Each cell of an SDF file as its lines, with the lines outside cells between them."""
    depth = 0
    cell = None
    with path.open() as source:
        for line in source:
            if cell is None and depth == 1 and line.strip() == "(CELL":
                cell = [line]
                cell_depth = depth
                depth += depth_change(line)
                continue
            depth += depth_change(line)
            if cell is None:
                yield None, [line]
                continue
            cell.append(line)
            if depth > cell_depth:
                continue
            kind = CELL_TYPE.match(cell[1]) if len(cell) > 1 else None
            instance = INSTANCE.match(cell[2]) if len(cell) > 2 else None
            if not kind or not instance:
                sys.exit(f"{path}: a cell without its type or instance near {cell[0].strip()}")
            yield (kind[1], instance[1]), cell
            cell = None
    if depth != 0 or cell is not None:
        sys.exit(f"{path}: parentheses do not balance")


def partition_loads(path, partition_type):
    """Pins inside the partition that each of its ports drives."""
    loads = defaultdict(list)
    for key, lines in cells(path):
        if key != (partition_type, ""):
            continue
        for line in lines:
            if match := WIRE.match(line):
                instance, _ = split_pin(match[1])
                if not instance:
                    loads[match[1]].append(match[2])
    if not loads:
        sys.exit(f"{path}: no wire from a port of {partition_type}")
    return loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", type=Path, help="the top's file with every cell")
    parser.add_argument("target", type=Path)
    parser.add_argument("--partition-sdf", type=Path, required=True)
    parser.add_argument("--partition-type", required=True)
    parser.add_argument("--drop-type", action="append", default=[], help="cells of this type have no delays")
    args = parser.parse_args()

    loads = partition_loads(args.partition_sdf, args.partition_type)
    dropped = {name: set() for name in [args.partition_type, *args.drop_type]}
    for key, _ in cells(args.source):
        if key and key[0] in dropped:
            dropped[key[0]].add(key[1])
    design = None
    kept = 0
    block_wires = []
    model_wires = 0
    temporary = args.target.with_suffix(".tmp")
    with temporary.open("w") as target:
        pending = []
        for key, lines in cells(args.source):
            if key is None:
                pending.extend(lines)
                continue
            target.writelines(pending)
            pending = []
            kind, instance = key
            if kind in dropped:
                continue
            if instance == "":
                design = kind
            kept += 1
            for line in lines:
                if match := WIRE.match(line):
                    pin_instance, pin = split_pin(match[2])
                    if pin_instance in dropped[args.partition_type]:
                        block_wires.append((pin_instance, pin, match[3]))
                        continue
                    if any(pin_instance in dropped[name] for name in args.drop_type):
                        model_wires += 1
                        continue
                elif "INTERCONNECT" in line:
                    sys.exit(f"{args.source}: wire not read: {line.strip()}")
                target.write(line)

        # The simulator takes no wire delay at a pin of a module instance. Each wire into a
        # partition pin is added to the partition's own wires from that pin, so the top's
        # file must be annotated after the partitions' files.
        increments = []
        unloaded = 0
        for instance, pin, values in block_wires:
            if pin not in loads:
                unloaded += 1
                continue
            increments += [f"    (INTERCONNECT {instance}.{pin} {instance}.{load} {values})\n" for load in loads[pin]]
        if design is None or not increments:
            sys.exit(f"{args.source}: no cell of the design itself, or no wire into a partition pin")
        target.write(f' (CELL\n  (CELLTYPE "{design}")\n  (INSTANCE)\n  (DELAY\n   (INCREMENT\n')
        target.writelines(increments)
        target.write("   )\n  )\n )\n")
        target.writelines(pending)

    missing = [name for name, instances in dropped.items() if not instances]
    if missing:
        sys.exit(f"{args.source}: no cell of type {', '.join(missing)}")
    temporary.replace(args.target)
    print(f"{args.target}: {kept} cells kept, "
          + ", ".join(f"{len(instances)} of {name} dropped" for name, instances in dropped.items()))
    print(f"  {len(block_wires)} wires into partition pins, added to {len(increments)} wires inside; "
          f"{unloaded} reach a pin with no wire inside")
    print(f"  {model_wires} wires into pins of {', '.join(args.drop_type) or 'no model'} left out")


if __name__ == "__main__":
    main()
