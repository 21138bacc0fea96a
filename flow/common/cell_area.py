#!/usr/bin/env python3

import argparse
import collections
import re
import sys
from pathlib import Path

CLASSES = (
    "logic",
    "flip-flops (scan)",
    "clock gates",
    "tie cells",
    "clock tree buffers",
    "hold and delay cells",
    "repair buffers (setup, slew)",
    "port buffers",
    "taps",
    "fill",
    "SRAMs",
    "partitions",
    "other",
)
PHYSICAL = ("taps", "fill", "SRAMs", "partitions")

# cells that the layout stages create, by the instance names that they give
# Clock trees: the tree builder (clkbuf_), the top's own trunk, branches, write-stage
# and SRAM clock buffers and scan balance chain, the partition's mended clock nets,
# root delay and forwarded clock buffer. Repair: the names of setup, slew and length
# repair, remapped gates included. The ECO's gates on a routed level are logic.
FLOW_NAMES = (
    ("clock tree buffers", r"clkbuf_.*"),
    ("clock tree buffers", r"fclk_(trunk\d+_\d+|tap\d+|column\d+_(branch|leaf)\d+)"),
    ("clock tree buffers", r"write_clock\d+_(leaf|west|east|channel)\d*"),
    ("clock tree buffers", r"sram_(rclk|wclk)\d+_\d+"),
    ("clock tree buffers", r"scan_balance\d*"),
    ("clock tree buffers", r"(clock_mend|port_clock_delay)\d*"),
    ("clock tree buffers", r"forwarded_clock_buffer"),
    ("hold and delay cells", r"hold(_end)?\d+"),
    ("repair buffers (setup, slew)", r"(rebuffer|split|load_slew|wire|max_length|max_cap|remap)\d+"),
    ("repair buffers (setup, slew)", r"clone_\d+_.*"),
    ("port buffers", r"port_buffer\d*"),
    ("port buffers", r"scan_head\d+"),
    ("logic", r"eco_.*"),
)
FLOW_PATTERNS = [(kind, re.compile(pattern)) for kind, pattern in FLOW_NAMES]

# figures that --bar can hold to a limit
BAR_FIGURES = {"hold": "hold and delay cells", "placed": "placed cells", "ties": "tie cells",
               "channel_fill": "SRAM channel fill %"}

MASTER_CLASSES = (
    ("taps", re.compile(r"TAPCELL_")),
    ("fill", re.compile(r"(FILLER|DECAP)")),
    ("tie cells", re.compile(r"TIE(HI|LO)")),
)
NETLIST_CLASSES = (
    ("flip-flops (scan)", re.compile(r"(DFF|SDF)")),
    ("clock gates", re.compile(r"ICG")),
)
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")


def read_lef(paths):
    sizes = {}
    kinds = {}
    directions = {}
    pin = None
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" or (words[0] == "SITE" and words[-1] != ";"):
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS" and macro not in kinds:
                kinds[macro] = words[1]
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                directions[(macro, pin)] = words[1]
            elif macro and words[0] == "END" and words[1:2] == [macro]:
                macro = None
    return sizes, kinds, directions


def read_netlist(path):
    names = {}
    for line in Path(path).read_text().splitlines():
        match = VERILOG_INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
            names[match.group(2).lstrip("\\")] = match.group(1)
    return names


def read_def(path, want_nets):
    units = None
    components = []
    nets = []
    rows = []
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "ROW" and units:
                    # ROW name site x y orient DO count BY 1 STEP step 0
                    rows.append((words[2], int(words[3]) / units, int(words[4]) / units,
                                 int(words[7]) * int(words[11]) / units))
                elif words[0] == "COMPONENTS":
                    section = "components"
                elif words[0] == "NETS" and want_nets:
                    section = "nets"
                continue
            if words[0] == "END":
                section = None
                continue
            entry.extend(words)
            if words[-1] != ";":
                continue
            if section == "components":
                location = None
                for status in ("PLACED", "FIXED", "COVER"):
                    if status in entry:
                        at = entry.index(status)
                        location = (int(entry[at + 2]) / units, int(entry[at + 3]) / units, entry[at + 5])
                components.append((entry[1].replace("\\", ""), entry[2], location))
            else:
                pins = []
                head = entry[:entry.index("+")] if "+" in entry else entry
                for index, word in enumerate(head):
                    if word == "(" and index + 2 < len(head):
                        pins.append((head[index + 1].replace("\\", ""), head[index + 2]))
                nets.append(pins)
            entry = []
    if units is None:
        raise SystemExit(f"{path}: no UNITS line")
    if not components:
        raise SystemExit(f"{path}: no COMPONENTS")
    return components, nets, rows


def classify(name, master, kinds, netlist, gate_names):
    for kind, pattern in MASTER_CLASSES:
        if pattern.match(master):
            return kind
    if kinds.get(master) == "BLOCK":
        return "SRAMs" if master.startswith("fakeregfile_") else "partitions"
    leaf = name.rsplit(".", 1)[-1]
    for kind, pattern in FLOW_PATTERNS:
        if pattern.fullmatch(leaf):
            return kind
    if name in netlist:
        for kind, pattern in NETLIST_CLASSES:
            if pattern.match(master):
                return kind
        return "logic"
    # a copy of a netlist clock gate, one for each cluster of its registers
    copy = re.fullmatch(r"(.*)_\d+", name)
    if copy and copy.group(1) in gate_names and master.startswith("ICG"):
        return "clock gates"
    return "other"


# Each hold cell is counted by the timing endpoints that it delays, found by following
# its output through every cell that is not a register or a block.
BUS_BIT = re.compile(r"\[\d+\]$")
COMBINATIONAL = {"logic", "tie cells", "clock tree buffers", "hold and delay cells",
                 "repair buffers (setup, slew)", "port buffers"}


def hold_endpoints(components, nets, classes, directions):
    masters = {name: master for name, master, location in components}
    loads = collections.defaultdict(list)
    for pins in nets:
        outputs = [(inst, pin) for inst, pin in pins
                   if inst != "PIN" and directions.get((masters[inst], pin)) == "OUTPUT"]
        for output in outputs:
            loads[output[0]].extend(entry for entry in pins if entry not in outputs)

    def endpoint(inst, pin):
        if inst == "PIN":
            return "output port"
        kind = classes[inst]
        if kind == "flip-flops (scan)":
            return "flip-flop scan input (SI)" if pin == "SI" else "flip-flop data input"
        if kind in ("SRAMs", "partitions"):
            return kind[:-1] + " " + BUS_BIT.sub("", pin)
        return kind

    found = {}

    def endpoints_of(inst):
        if inst not in found:
            found[inst] = frozenset()
            kinds = set()
            for load, pin in loads[inst]:
                if load != "PIN" and classes[load] in COMBINATIONAL:
                    kinds |= endpoints_of(load)
                else:
                    kinds.add(endpoint(load, pin))
            found[inst] = frozenset(kinds)
        return found[inst]

    counts = collections.Counter()
    for name, master, location in components:
        if classes.get(name) == "hold and delay cells":
            kinds = endpoints_of(name)
            counts[next(iter(kinds)) if len(kinds) == 1 else ("several kinds" if kinds else "no endpoint")] += 1
    return counts


def block_edges(components, classes, sizes):
    edges = {}
    for name, master, location in components:
        kind = classes.get(name)
        if kind in ("SRAMs", "partitions") and location:
            width, height = sizes[master]
            if location[2] in ("E", "W", "FE", "FW"):
                height = width
            low, high = edges.get(kind, (location[1], location[1] + height))
            edges[kind] = (min(low, location[1]), max(high, location[1] + height))
    return edges if set(edges) == {"SRAMs", "partitions"} else None


# Share of the SRAM row's logic channel rows taken by cells other than fill, taps
# included: the rows whose bottom lies within the SRAMs' height, and the cells whose
# origin lies on them.
def channel_fill(components, classes, sizes, rows):
    edges = block_edges(components, classes, sizes)
    if edges is None:
        return None
    low, high = edges["SRAMs"]
    segments = []
    area = 0.0
    for site, x, y, width in rows:
        if low <= y < high:
            height = sizes[site][1]
            segments.append((x, x + width, y))
            area += width * height
    if not segments:
        raise SystemExit("no rows between the SRAMs")
    used = 0.0
    for name, master, location in components:
        kind = classes.get(name)
        if kind in ("fill", "SRAMs", "partitions", None) or not location:
            continue
        x, y = location[0], location[1]
        if any(left <= x < right and abs(y - bottom) < 1e-6 for left, right, bottom in segments):
            width, height = sizes[master]
            used += width * height
    return 100.0 * used / area, used, area


def bands(components, classes, sizes):
    edges = block_edges(components, classes, sizes)
    if edges is None:
        return None
    counts = collections.Counter()
    for name, master, location in components:
        if classes.get(name) != "hold and delay cells":
            continue
        y = location[1] if location else None
        if y is None:
            band = "unplaced"
        elif y < edges["partitions"][0]:
            band = "port buffer band, below the partitions"
        elif y < edges["partitions"][1]:
            band = "channels between the partitions"
        elif y < edges["SRAMs"][0]:
            band = "rows between the partitions and the SRAMs"
        elif y < edges["SRAMs"][1]:
            band = "logic channels of the SRAM row"
        else:
            band = "egress band, above the SRAMs"
        counts[band] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--holds", action="store_true", help="also count hold cells by the endpoints that they delay and the rows that they sit in")
    parser.add_argument("--bar", action="append", default=[], metavar="FIGURE=LIMIT",
                        help="fail above the limit: hold, placed, ties or channel_fill (percent)")
    args = parser.parse_args()
    bars = {}
    for bar in args.bar:
        key, _, limit = bar.rpartition("=")
        if key not in BAR_FIGURES:
            raise SystemExit(f"unknown figure in --bar {bar}, one of {' '.join(BAR_FIGURES)}")
        bars[BAR_FIGURES[key]] = float(limit)

    sizes, kinds, directions = read_lef(args.lef)
    netlist = read_netlist(args.netlist)
    if not netlist:
        raise SystemExit(f"{args.netlist}: no instances")
    components, nets, rows = read_def(args.def_file, args.holds)

    gate_names = {name for name, master, location in components if name in netlist and master.startswith("ICG")}
    counts = collections.Counter()
    areas = collections.Counter()
    classes = {}
    others = collections.Counter()
    missing = set()
    for name, master, location in components:
        if master not in sizes:
            missing.add(master)
            continue
        kind = classify(name, master, kinds, netlist, gate_names)
        width, height = sizes[master]
        classes[name] = kind
        counts[kind] += 1
        areas[kind] += width * height
        if kind == "other":
            others[(re.sub(r"\d+", "N", name.rsplit(".", 1)[-1]), master)] += 1
    if missing:
        raise SystemExit(f"no LEF size for {len(missing)} masters: {' '.join(sorted(missing)[:10])}")

    placed = sum(counts[kind] for kind in CLASSES if kind not in PHYSICAL)
    placed_area = sum(areas[kind] for kind in CLASSES if kind not in PHYSICAL)
    print(f"{'class':<30} {'cells':>8} {'area_um2':>11} {'cells_%':>8} {'area_%':>7}")
    for kind in CLASSES:
        share = ""
        if kind not in PHYSICAL:
            share = f"{100.0 * counts[kind] / placed:>8.1f} {100.0 * areas[kind] / placed_area:>7.1f}"
        print(f"{kind:<30} {counts[kind]:>8} {areas[kind]:>11.2f} {share}".rstrip())
    print(f"{'placed cells':<30} {placed:>8} {placed_area:>11.2f}")
    print(f"{'all instances':<30} {len(components):>8} {sum(areas.values()):>11.2f}")
    synthesized = sum(1 for master in netlist.values() if kinds.get(master) != "BLOCK")
    print(f"synthesized cells {synthesized}, placed {placed / synthesized:.2f} times as many")
    for (pattern, master), count in sorted(others.items()):
        print(f"other: {pattern} {master} {count}")

    if args.holds:
        sys.setrecursionlimit(200000)
        ends = hold_endpoints(components, nets, classes, directions)
        places = bands(components, classes, sizes)
        for title, table in (("delaying", ends), ("placed in", places or {})):
            for kind, count in sorted(table.items(), key=lambda item: -item[1]):
                print(f"hold cells {title} {kind}: {count}")
        if sum(ends.values()) != counts["hold and delay cells"]:
            print("FAIL: hold cells not traced")
            sys.exit(1)

    figures = dict(counts)
    figures["placed cells"] = placed
    if "SRAM channel fill %" in bars:
        fill = channel_fill(components, classes, sizes, rows)
        if fill is None:
            print("FAIL: no SRAM row to measure the channel fill in")
            sys.exit(1)
        figures["SRAM channel fill %"] = round(fill[0], 1)
        print(f"SRAM logic channel rows: {fill[1]:.2f} of {fill[2]:.2f} um2 taken by cells and taps, {fill[0]:.1f}%")
    over = []
    for figure, limit in bars.items():
        print(f"bar: {figure} {figures.get(figure, 0):g}, at most {limit:g}")
        if figures.get(figure, 0) > limit:
            over.append(f"{figure} {figures.get(figure, 0):g} over {limit:g}")

    if counts["other"]:
        print(f"FAIL: {counts['other']} cells fit no class")
        sys.exit(1)
    if over:
        print(f"FAIL: {', '.join(over)}")
        sys.exit(1)
    print(f"PASS: {placed} placed cells in {sum(1 for kind in CLASSES if counts[kind])} classes")


if __name__ == "__main__":
    main()
