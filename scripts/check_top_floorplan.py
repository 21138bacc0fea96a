#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict, deque
from pathlib import Path

from read_layout import def_statements, layer_number, parse_def, read_settings

# top pins by edge, as the integration notes give them
EDGE_GROUPS = {
    "south": [r"pcs_\w+", r"nbr_\w+", r"phy_rate_b", r"rst_port_n", r"pclk_a\d+", r"pclk_b\d+"],
    "north": [r"eg_\w+"],
    "west": [r"ring_\w+", r"rclk", r"rst_ring_n", r"rst_fab_n", r"test_mode", r"scan_\w+"],
}

# Each SRAM pair is laid out west to east as the flow places it, the west one
# mirrored so that both pin edges face the logic channel.
PAIR_ORIENTATIONS = ("MY", "R0")

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
EPSILON = 1e-6


def natural_key(name):
    return [int(part) if part.isdigit() else part.lower() for part in re.split(r"(\d+)", name)]


def split_bus(name):
    match = re.match(r"^(.*?)\\?\[(\d+)\\?\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def read_lef_macros(paths):
    macros = {}
    vias = {}
    for path in paths:
        macro = pin = pin_name = via = layer = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro, pin = {"size": None, "pins": {}}, None
                macros[words[1]] = macro
            elif keyword == "VIA" and macro is None:
                via = vias.setdefault(words[1], set())
            elif keyword == "LAYER" and via is not None:
                via.add(words[1])
            elif keyword == "END" and len(words) > 1:
                if via is not None:
                    via = None
                elif pin is not None and words[1] == pin_name:
                    pin = None
                elif macro is not None and words[1] in macros:
                    macro = None
            elif macro is None:
                continue
            elif keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin_name = words[1]
                pin = macro["pins"].setdefault(pin_name, {"shapes": []})
                layer = None
            elif keyword == "OBS":
                pin = None
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and pin is not None and layer:
                pin["shapes"].append((layer, tuple(float(value) for value in words[-4:])))
    return macros, vias


def transform(box, origin, orient, size):
    x1, y1, x2, y2 = box
    width, height = size
    if orient in ("MY", "R180"):
        x1, x2 = width - x2, width - x1
    if orient in ("MX", "R180"):
        y1, y2 = height - y2, height - y1
    return (origin[0] + x1, origin[1] + y1, origin[0] + x2, origin[1] + y2)


def inside(box, outer, margin=EPSILON):
    return box[0] >= outer[0] - margin and box[1] >= outer[1] - margin and \
        box[2] <= outer[2] + margin and box[3] <= outer[3] + margin


def crosses_interior(box, outer):
    # a zero-width box is a wire's centerline or a via's center
    return box[0] < outer[2] - EPSILON and box[2] > outer[0] + EPSILON and \
        box[1] < outer[3] - EPSILON and box[3] > outer[1] + EPSILON


def clip(box, outer):
    return (max(box[0], outer[0]), max(box[1], outer[1]), min(box[2], outer[2]), min(box[3], outer[3]))


def def_vias(text):
    vias = {}
    for statement in def_statements(text, "VIAS"):
        words = statement.split()
        layers = set()
        if "LAYERS" in words:
            index = words.index("LAYERS")
            layers.update(words[index + 1:index + 4])
        layers.update(re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", statement))
        vias[words[1]] = layers
    return vias


def routing_shapes(statement, special, vias, units, problems):
    """Wires, patches and vias of one net, each as (layer, box in um)."""
    match = re.search(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s", statement)
    if not match:
        return
    tokens = statement[match.start():].replace("(", " ( ").replace(")", " ) ").split()
    position = 0
    layer = None
    point = None

    def number(token):
        return int(token) / units

    while position < len(tokens):
        token = tokens[position]
        if token == "+" and position + 1 < len(tokens):
            keyword = tokens[position + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                layer, point = None, None
                position += 2
                if position < len(tokens):
                    layer = tokens[position]
                    position += 1
                    if special and position < len(tokens) and tokens[position].isdigit():
                        position += 1
                continue
            if keyword in ("SHAPE", "STYLE", "MASK"):
                position += 3
                continue
            if keyword in ("USE", "SOURCE", "WEIGHT", "PROPERTY", "NONDEFAULTRULE"):
                return
            problems.append(f"unparsed wiring '{keyword}'")
            return
        if token == "NEW":
            layer, point = tokens[position + 1], None
            position += 2
            if special and position < len(tokens) and tokens[position].isdigit():
                position += 1
            continue
        if token == "(":
            closing = tokens.index(")", position)
            values = tokens[position + 1:closing]
            if len(values) < 2:
                problems.append(f"unparsed point {' '.join(values)}")
                return
            x = point[0] if values[0] == "*" else number(values[0])
            y = point[1] if values[1] == "*" else number(values[1])
            if point is not None:
                yield layer, (min(point[0], x), min(point[1], y), max(point[0], x), max(point[1], y))
            point = (x, y)
            position = closing + 1
            continue
        if token == "RECT":
            values = tokens[position + 2:position + 6]
            dx1, dy1, dx2, dy2 = (number(value) for value in values)
            yield layer, (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)
            position += 7
            continue
        if token == "VIRTUAL":
            point = None
            position += 1
            continue
        if token in ("MASK", "TAPERRULE"):
            position += 2
            continue
        if token == "TAPER":
            position += 1
            continue
        if token in vias and point is not None:
            for via_layer in vias[token]:
                if layer_number(via_layer) is not None:
                    yield via_layer, (point[0], point[1], point[0], point[1])
            position += 1
            continue
        problems.append(f"unparsed wiring token '{token}'")
        return


def section_count(text, section):
    match = re.search(r"^%s\s+(\d+)\s*;" % section, text, re.M)
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--settings", required=True, help="the top's flow settings")
    parser.add_argument("--partition-settings", required=True, help="the partition's flow settings")
    parser.add_argument("--lef", action="append", default=[], help="cell, SRAM and partition LEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--channel-limit", type=float, required=True, help="widest channel between partitions (um)")
    parser.add_argument("--aspect", type=float, required=True, help="outline width over height")
    parser.add_argument("--aspect-tolerance", type=float, required=True, help="percent")
    parser.add_argument("--reports", type=Path, help="the flow's folder with outline.txt and macros.txt")
    parser.add_argument("--edits", type=Path, help="test case: edits made to a copy of the DEF")
    parser.add_argument("--work", type=Path, help="folder for the edited copy")
    args = parser.parse_args()
    if args.edits and not args.work:
        parser.error("--edits needs --work")

    faults = []
    figures = []

    def figure(text, good=True, fault=None):
        figures.append(text)
        if not good:
            faults.append(fault or text)

    # The top's settings read the flow's environment and make its report folder,
    # so they are read with stand-ins in a scratch folder.
    settings_text = Path(args.settings).read_text()
    environment = dict(os.environ)
    for name in set(re.findall(r"\$::env\((\w+)\)", settings_text)):
        environment.setdefault(name, "")
    scratch = tempfile.TemporaryDirectory()
    environment["TOP_RESULTS"] = scratch.name
    settings = read_settings(args.settings, environment)
    partition_settings = read_settings(args.partition_settings)

    text = args.def_file.read_text()
    if args.edits:
        text = apply_edits(text, args.edits)
        args.work.mkdir(parents=True, exist_ok=True)
        copy = args.work / args.def_file.name
        copy.write_text(text)
        figures.append(f"test case {args.edits}, edited copy {copy}")

    for section in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        expected = section_count(text, section)
        found = len(def_statements(text, section))
        if expected is None:
            faults.append(f"the DEF has no {section} section")
        elif expected != found:
            faults.append(f"{section} declares {expected} entries, {found} were read")
    layout = parse_def(text)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    macros, lef_vias = read_lef_macros(args.lef + [args.tech_lef])
    vias = {**lef_vias, **def_vias(text)}
    die = layout["die"]
    components = layout["components"]
    pins = layout["pins"]
    track = float(settings["track_pitch"])

    # outline
    width, height = die[2] - die[0], die[3] - die[1]
    ratio = width / height
    low = args.aspect * (1 - args.aspect_tolerance / 100)
    high = args.aspect * (1 + args.aspect_tolerance / 100)
    figure(f"outline {width:.3f} x {height:.3f} um, {ratio:.2f}:1 (limit {low:.2f} to {high:.2f}:1)", low <= ratio <= high)

    # every instance inside the core
    if not layout["rows"]:
        faults.append("the DEF has no rows")
        core = die
    else:
        core = [min(row[0] for row in layout["rows"]), min(row[1] for row in layout["rows"]),
                max(row[2] for row in layout["rows"]), max(row[3] for row in layout["rows"])]
    figure(f"core {core[0]:.3f} {core[1]:.3f} to {core[2]:.3f} {core[3]:.3f} um, "
           f"inset {core[0] - die[0]:.3f} um (flow {float(settings['core_margin']):.3f} um)")
    boxes = {}
    outside = []
    unplaced = []
    missing = set()
    for name, component in components.items():
        macro = macros.get(component["master"])
        if macro is None or macro["size"] is None:
            missing.add(component["master"])
            continue
        if component["location"] is None:
            unplaced.append(name)
            continue
        orient = ORIENTATIONS.get(component["orient"], component["orient"])
        size = macro["size"][::-1] if "90" in orient or "270" in orient else macro["size"]
        x, y = component["location"]
        boxes[name] = (x, y, x + size[0], y + size[1])
        if not inside(boxes[name], core):
            outside.append(name)
    if missing:
        faults.append(f"masters without a LEF: {', '.join(sorted(missing)[:5])}")
    figure(f"instances outside the core: {len(outside)} of {len(components)} (limit 0)", not outside,
           f"{len(outside)} instances lie outside the core, such as {', '.join(sorted(outside)[:3])}")
    figure(f"instances not placed: {len(unplaced)} (limit 0)", not unplaced)

    # connectivity through buffers and inverters
    by_pin = {}
    for net, (connections, _) in layout["nets"].items():
        for owner, pin in connections:
            by_pin[(owner, pin)] = net
    partition_master = settings["partition_master"]
    sram_master = settings["sram_master"]
    passing = {name for name, macro in macros.items()
               if {pin for pin in macro["pins"] if pin not in ("VDD", "VSS")} == {"A", "Y"}}

    def partition_pins(net, forward):
        reached = set()
        queue = deque([net])
        seen = {net}
        start, end = ("A", "Y") if forward else ("Y", "A")
        while queue:
            current = queue.popleft()
            for owner, pin in layout["nets"][current][0]:
                master = components.get(owner, {}).get("master")
                if master == partition_master:
                    reached.add((owner, pin))
                elif master in passing and pin == start:
                    following = by_pin.get((owner, end))
                    if following and following not in seen:
                        seen.add(following)
                        queue.append(following)
        return reached

    pin_statements = {statement.split()[1]: statement for statement in def_statements(text, "PINS")}

    def from_pin(pin):
        if ("PIN", pin) not in by_pin:
            return set()
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", pin_statements[pin])
        return partition_pins(by_pin[("PIN", pin)], direction is None or direction.group(1) != "OUTPUT")

    # partitions
    partitions = sorted((name for name, component in components.items() if component["master"] == partition_master),
                        key=lambda name: components[name]["location"] or (0, 0))
    figure(f"partitions ({partition_master}): {len(partitions)} (flow 8)", len(partitions) == 8)
    bus_width = defaultdict(int)
    for pin in pins:
        bus, bit = split_bus(pin)
        if bit is not None:
            bus_width[bus] += 1

    def port_of(pin):
        bus, bit = split_bus(pin)
        if bit is not None:
            return bit // (bus_width[bus] // 8) if bus_width[bus] % 8 == 0 else None
        match = re.search(r"(\d+)$", pin)
        return int(match.group(1)) if match else None

    # a partition is port K when the south pins of port K reach it
    votes = defaultdict(lambda: defaultdict(int))
    south_reach = {}
    south_pattern = re.compile("^(%s)$" % "|".join(EDGE_GROUPS["south"]))
    for pin in pins:
        if south_pattern.match(split_bus(pin)[0]):
            south_reach[pin] = from_pin(pin)
            for owner, _ in south_reach[pin]:
                votes[owner][port_of(pin)] += 1
    port_partition = {}
    for name in partitions:
        if not votes[name]:
            faults.append(f"no south pin reaches partition {name}")
            continue
        port = max(votes[name], key=votes[name].get)
        if port in port_partition:
            faults.append(f"partitions {port_partition[port]} and {name} both take port {port}")
        port_partition[port] = name
    order = [port_partition.get(port) for port in range(len(partitions))]
    figure(f"partitions west to east: ports {' '.join(str(port) for port in sorted(port_partition, key=lambda port: components[port_partition[port]]['location']))} "
           "(port 0 at the west, in port order)", order == partitions,
           "the partitions are not in port order from west to east")

    for master in (partition_master, sram_master):
        if master not in macros:
            faults.append(f"no LEF for {master}")
    orientations = {ORIENTATIONS.get(components[name]["orient"], components[name]["orient"]) for name in partitions}
    figure(f"partition orientation {' '.join(sorted(orientations))} (flow R0)", orientations == {"R0"},
           f"partitions placed in {' '.join(sorted(orientations))}, not R0 only")
    bottoms = {round(boxes[name][1], 3) for name in partitions if name in boxes}
    band = min(bottoms) - core[1] if bottoms else 0.0
    figure(f"partitions abreast at y {' '.join(f'{y:.3f}' for y in sorted(bottoms))} um, "
           f"{band:.3f} um above the core (flow {float(settings['port_row_band']):.3f} um)",
           len(bottoms) == 1 and abs(band - float(settings["port_row_band"])) < track / 2,
           "the partitions are not abreast on the port buffer band")
    channels = []
    for west, east in zip(partitions, partitions[1:]):
        channel = boxes[east][0] - boxes[west][2]
        channels.append(channel)
        figure(f"channel {west} to {east}: {channel:.3f} um (limit {args.channel_limit:g} um, flow {float(settings['partition_channel']):g} um)",
               0 < channel <= args.channel_limit + EPSILON,
               f"channel {west} to {east} is {channel:.3f} um, limit {args.channel_limit:g} um")

    # SRAM row
    srams = sorted((name for name, component in components.items() if component["master"] == sram_master),
                   key=lambda name: components[name]["location"] or (0, 0))
    figure(f"SRAMs ({sram_master}): {len(srams)} (flow 32)", bool(srams) and len(srams) == 4 * len(partitions))
    partition_top = max(boxes[name][3] for name in partitions) if partitions else 0.0
    rows = {round(boxes[name][1], 3) for name in srams if name in boxes}
    gap = min(rows) - partition_top if rows else 0.0
    flow_gap = round(-(-float(settings["sram_gap"]) // track) * track, 3)
    figure(f"SRAM row at y {' '.join(f'{y:.3f}' for y in sorted(rows))} um, {gap:.3f} um above the partitions "
           f"(flow {flow_gap:.3f} um)", len(rows) == 1 and 0 < gap and abs(gap - flow_gap) < track / 2,
           "the SRAMs are not in one row directly above the partitions")
    for west, east in zip(srams, srams[1:]):
        if boxes[east][0] < boxes[west][2] - EPSILON:
            faults.append(f"SRAMs {west} and {east} overlap")
    owners = {}
    for name in srams:
        reached = partition_pins(by_pin[(name, "wclk")], False) if (name, "wclk") in by_pin else set()
        if len(reached) != 1:
            faults.append(f"SRAM {name}: its write clock reaches {len(reached)} partition pins, not one")
            continue
        owners[name] = next(iter(reached))[0]
    logic_channels = []
    quads = []
    for port in range(len(partitions)):
        partition = port_partition.get(port)
        if partition is None:
            continue
        above = [name for name in srams if boxes[partition][0] <= (boxes[name][0] + boxes[name][2]) / 2 <= boxes[partition][2]]
        quad = [name for name in srams if owners.get(name) == partition]
        if sorted(quad) != sorted(above) or len(quad) != 4:
            faults.append(f"port {port}: SRAMs above {partition} are {' '.join(above) or 'none'}, "
                          f"its write clock reaches {' '.join(quad) or 'none'}")
            continue
        oriented = [ORIENTATIONS.get(components[name]["orient"], components[name]["orient"]) for name in quad]
        if oriented != list(PAIR_ORIENTATIONS) * 2:
            faults.append(f"port {port}: SRAM orientations west to east {' '.join(oriented)}, "
                          f"flow {' '.join(PAIR_ORIENTATIONS * 2)}")
        logic_channels += [boxes[quad[1]][0] - boxes[quad[0]][2], boxes[quad[3]][0] - boxes[quad[2]][2]]
        span = boxes[quad[3]][2] - boxes[quad[0]][0]
        offset = (boxes[quad[3]][2] + boxes[quad[0]][0]) / 2 - (boxes[partition][0] + boxes[partition][2]) / 2
        quads.append((span, offset))
    if quads:
        spans = [span for span, _ in quads]
        offsets = [offset for _, offset in quads]
        figure(f"SRAM quads over their own partition: {len(quads)} of {len(partitions)}, "
               f"{min(spans):.3f} to {max(spans):.3f} um wide, centers {min(offsets):+.3f} to {max(offsets):+.3f} um "
               f"from the partition's", len(quads) == len(partitions))
        figure(f"SRAM logic channels {min(logic_channels):.3f} to {max(logic_channels):.3f} um, "
               f"facing pairs {' '.join(PAIR_ORIENTATIONS)}")
    else:
        faults.append("no SRAM quad over its own partition")

    # pins
    horizontal = settings["pin_layer_horizontal"]
    vertical = settings["pin_layer_vertical"]
    supply_layer = settings["route_top_layer"]
    edge_layers = {"south": vertical, "north": vertical, "west": horizontal}

    def pin_box(pin):
        entry = pins[pin]
        shape = re.search(r"^\s*-\s+%s\s.*?\+\s*LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                          % re.escape(pin), pin_statements[pin], re.S)
        offsets = [int(value) / units for value in shape.groups()]
        x, y = entry["location"]
        return (x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3])

    def side(box):
        distances = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
        edge = min(distances, key=distances.get)
        return edge, distances[edge]

    group_of = {}
    for edge, patterns in EDGE_GROUPS.items():
        for pattern in patterns:
            matched = [pin for pin in pins if re.fullmatch(pattern, split_bus(pin)[0])]
            if not matched:
                faults.append(f"pin group {pattern} ({edge}) matches no pin")
            for pin in matched:
                group_of.setdefault(pin, edge)
    fabric_clock = settings["fabric_clock_port"]
    group_of[fabric_clock] = "north"

    located = {}
    counts = defaultdict(int)
    for pin, entry in pins.items():
        if entry["location"] is None or entry["layer"] is None:
            faults.append(f"pin {pin} is not placed")
            continue
        if entry["special"]:
            if entry["layer"] != supply_layer:
                faults.append(f"supply pin {pin} is on {entry['layer']}, not {supply_layer}")
            continue
        box = pin_box(pin)
        edge, distance = side(box)
        located[pin] = (edge, box)
        counts[edge] += 1
        wanted = group_of.get(pin)
        if wanted in ("south", "north") and pin != fabric_clock and port_of(pin) not in range(len(partitions)):
            faults.append(f"pin {pin} belongs to no port")
        if wanted is None:
            faults.append(f"pin {pin} ({edge} edge) is in no pin group")
        elif edge != wanted:
            faults.append(f"pin {pin} is on the {edge} edge, not the {wanted} edge")
        elif entry["layer"] != edge_layers[wanted]:
            faults.append(f"pin {pin} is on {entry['layer']}, not {edge_layers[wanted]}")
        if distance > EPSILON:
            faults.append(f"pin {pin} stands {distance:.3f} um off the {edge} edge")
    figure(f"pins by edge: north {counts['north']}, south {counts['south']}, west {counts['west']}, "
           f"east {counts['east']} (limit 0 east)", counts["east"] == 0)
    supplies = sorted(pin for pin, entry in pins.items() if entry["special"])
    figure(f"supply pins {' '.join(supplies)} on {supply_layer}", bool(supplies))

    def center_x(pin):
        box = located[pin][1]
        return (box[0] + box[2]) / 2

    def center_y(pin):
        box = located[pin][1]
        return (box[1] + box[3]) / 2

    def partition_pin_box(owner, pin):
        component = components[owner]
        macro = macros[component["master"]]
        shapes = macro["pins"].get(pin, {}).get("shapes", [])
        orient = ORIENTATIONS.get(component["orient"], component["orient"])
        return [(layer, transform(box, component["location"], orient, macro["size"])) for layer, box in shapes]

    # south pins in port order, each on its partition pin's track
    by_port = defaultdict(list)
    for pin, (edge, _) in located.items():
        if edge == "south" and group_of.get(pin) == "south":
            by_port[port_of(pin)].append(pin)
    off_track = []
    for port in range(len(partitions)):
        names = sorted(by_port.get(port, []), key=center_x)
        partition = port_partition.get(port)
        if not names or partition is None:
            faults.append(f"port {port}: no south pins or no partition")
            continue
        for pin in names:
            reached = south_reach.get(pin, set())
            owners_reached = {owner for owner, _ in reached}
            if owners_reached != {partition}:
                faults.append(f"south pin {pin} of port {port} reaches {' '.join(sorted(owners_reached)) or 'no partition'}, "
                              f"not {partition}")
                continue
            tracks = {round((box[0] + box[2]) / 2, 4) for owner, name in reached
                      for _, box in partition_pin_box(owner, name)}
            if round(center_x(pin), 4) not in tracks:
                off_track.append(pin)
        for bus in {split_bus(pin)[0] for pin in names}:
            bits = [split_bus(pin)[1] for pin in names if split_bus(pin)[0] == bus]
            if bits != sorted(bits):
                faults.append(f"port {port}: {bus} bits are not in order from west to east")
        box = boxes[partition]
        figure(f"port {port} south pins: {len(names)} at x {center_x(names[0]):.3f} to {center_x(names[-1]):.3f} um, "
               f"under {partition} ({box[0]:.3f} to {box[2]:.3f} um)",
               box[0] <= center_x(names[0]) and center_x(names[-1]) <= box[2])
    if off_track:
        faults.append(f"{len(off_track)} south pins lie off the track of their partition pin, such as {off_track[0]}")
    for port in range(len(partitions) - 1):
        west, east = by_port.get(port, []), by_port.get(port + 1, [])
        if west and east and max(map(center_x, west)) >= min(map(center_x, east)):
            faults.append(f"south pins of ports {port} and {port + 1} are not in port order")
    figure(f"south pins off their partition pin's track: {len(off_track)} (limit 0)")

    # egress pins over their own column, fclk in the middle
    egress = defaultdict(list)
    for pin, (edge, _) in located.items():
        if edge == "north" and pin != fabric_clock and group_of.get(pin) == "north":
            egress[port_of(pin)].append(pin)
    pitches = []
    for port in range(len(partitions)):
        names = sorted(egress.get(port, []), key=center_x)
        partition = port_partition.get(port)
        if not names or partition is None:
            faults.append(f"port {port}: no egress pins or no partition")
            continue
        if names != sorted(names, key=natural_key):
            faults.append(f"port {port}: egress pins are not in name order from west to east")
        pitches += [center_x(east) - center_x(west) for west, east in zip(names, names[1:])]
        box = boxes[partition]
        offset = (center_x(names[0]) + center_x(names[-1])) / 2 - (box[0] + box[2]) / 2
        figure(f"port {port} egress pins: {len(names)} at x {center_x(names[0]):.3f} to {center_x(names[-1]):.3f} um, "
               f"center {offset:+.3f} um from {partition}'s (limit {track:.3f} um)",
               abs(offset) <= track + EPSILON and box[0] <= center_x(names[0]) and center_x(names[-1]) <= box[2],
               f"port {port}: egress pins are not centered over {partition}")
    for port in range(len(partitions) - 1):
        west, east = egress.get(port, []), egress.get(port + 1, [])
        if west and east and max(map(center_x, west)) >= min(map(center_x, east)):
            faults.append(f"egress pins of ports {port} and {port + 1} are not in port order")
    if pitches:
        figure(f"egress pin pitch {min(pitches):.3f} to {max(pitches):.3f} um (flow {float(settings['egress_pin_pitch']):.3f} um)")
    if fabric_clock in located:
        offset = center_x(fabric_clock) - (die[0] + die[2]) / 2
        figure(f"{fabric_clock} at x {center_x(fabric_clock):.3f} um on the {located[fabric_clock][0]} edge, "
               f"{offset:+.3f} um from the middle (limit {track:.3f} um)", abs(offset) <= track + EPSILON)
    else:
        faults.append(f"no pin {fabric_clock}")

    # west pins beside partition 0 on its tracks, the rest above the partitions
    west_pins = sorted((pin for pin, (edge, _) in located.items() if edge == "west"), key=center_y)
    beside = 0
    above = []
    for pin in west_pins:
        reached = from_pin(pin)
        west_of_partition = [(owner, name) for owner, name in reached
                             if owner == port_partition.get(0) and
                             any(box[0] <= boxes[owner][0] + EPSILON for _, box in partition_pin_box(owner, name))]
        if west_of_partition:
            beside += 1
            tracks = {round((box[1] + box[3]) / 2, 4) for owner, name in west_of_partition
                      for _, box in partition_pin_box(owner, name)}
            if round(center_y(pin), 4) not in tracks:
                faults.append(f"west pin {pin} is off the track of its pin on {port_partition[0]}")
        elif center_y(pin) < partition_top:
            faults.append(f"west pin {pin} at y {center_y(pin):.3f} um lies beside the partitions")
        else:
            above.append(center_y(pin))
    figure(f"west pins: {len(west_pins)}, {beside} beside {port_partition.get(0)} on its pins' tracks, "
           f"{len(above)} above the partitions" + (f" from y {min(above):.3f} um" if above else ""))

    # routing layers, and no top wiring below the partitions' own top layer over them
    bottom = layer_number(settings["route_bottom_layer"])
    top = layer_number(settings["route_top_layer"])
    partition_top_layer = layer_number(partition_settings["top_routing_layer"])
    partition_boxes = [boxes[name] for name in partitions]
    allowed = []
    for name in partitions:
        for pin in macros[partition_master]["pins"]:
            allowed += [(layer, box) for layer, box in partition_pin_box(name, pin)]
    allowed_by_layer = defaultdict(list)
    for layer, box in allowed:
        allowed_by_layer[layer].append(box)
    span = (min(box[0] for box in partition_boxes), min(box[1] for box in partition_boxes),
            max(box[2] for box in partition_boxes), max(box[3] for box in partition_boxes)) if partition_boxes else None
    used = defaultdict(int)
    over = defaultdict(int)
    over_examples = []
    on_pins = 0
    for section, special in (("NETS", False), ("SPECIALNETS", True)):
        problems = []
        for statement in def_statements(text, section):
            net = statement.split()[1]
            for layer, box in routing_shapes(statement, special, vias, units, problems):
                used[layer] += 1
                number = layer_number(layer)
                if number is None or number > partition_top_layer or span is None or not crosses_interior(box, span):
                    continue
                crossed = [clip(box, outline) for outline in partition_boxes if crosses_interior(box, outline)]
                if all(any(inside(part, pin_shape) for pin_shape in allowed_by_layer[layer]) for part in crossed):
                    on_pins += bool(crossed)
                    continue
                over[layer] += 1
                if len(over_examples) < 3:
                    over_examples.append(f"{net} on {layer} at {box[0]:.3f} {box[1]:.3f}")
        for problem in sorted(set(problems)):
            faults.append(f"{section}: {problem}")
    outside_layers = sorted((layer for layer in used if layer_number(layer) is None or
                             not bottom <= layer_number(layer) <= top), key=natural_key)
    if not used:
        faults.append("no wiring was read")
    figure(f"routing layers {' '.join(sorted(used, key=natural_key))} (limit {settings['route_bottom_layer']} "
           f"to {settings['route_top_layer']})", not outside_layers,
           f"wiring on {' '.join(outside_layers)}, outside {settings['route_bottom_layer']} to {settings['route_top_layer']}")
    figure(f"wiring shapes read: {sum(used.values())}, of which {on_pins} reach into the partitions "
           f"on M{partition_top_layer} or below on their pins")
    count = sum(over.values())
    figure(f"top shapes on M{partition_top_layer} or below over the partitions, off their pins: {count} (limit 0)",
           count == 0, f"{count} top shapes on M{partition_top_layer} or below cross the partitions "
           f"({', '.join(f'{layer} {number}' for layer, number in sorted(over.items()))}), such as {'; '.join(over_examples)}")

    if args.reports:
        compare_reports(args.reports, die, components, channels, rows, gap, logic_channels, counts,
                        macros[partition_master]["size"], macros[sram_master]["size"], figures, faults)

    for line in figures:
        print(line)
    for fault in faults:
        print(f"FAULT {fault}")
    if faults:
        print(f"FAIL: top floorplan, {len(faults)} faults")
        return 1
    print(f"PASS: top floorplan, {len(figures)} figures")
    return 0


def compare_reports(reports, die, components, channels, rows, gap, logic_channels, counts,
                    partition_size, sram_size, figures, faults):
    """The flow's floorplan reports against the routed layout."""
    def near(a, b):
        return abs(a - b) < 0.0015

    outline = reports / "outline.txt"
    placements = reports / "macros.txt"
    for path in (outline, placements):
        if not path.exists():
            faults.append(f"no {path}")
            return
    agreed = 0
    for line in outline.read_text().splitlines():
        numbers = [float(value) for value in re.findall(r"-?\d+\.\d+|\d+", line)]
        if re.match(r"die [\d.]+ x [\d.]+ um$", line):
            good = near(numbers[0], die[2] - die[0]) and near(numbers[1], die[3] - die[1])
        elif re.match(r"partition [\d.]+ x [\d.]+ um, pitch [\d.]+ um, channel [\d.]+ um$", line):
            good = near(numbers[0], partition_size[0]) and near(numbers[1], partition_size[1]) and \
                bool(channels) and all(near(numbers[3], channel) for channel in channels)
        elif re.match(r"SRAM row at y [\d.]+ um, [\d.]+ um above the partitions; quad [\d.]+ um wide, "
                      r"logic channel [\d.]+ um$", line):
            sram_width = sram_size[0]
            good = rows == {round(numbers[0], 3)} and near(numbers[1], gap) and \
                bool(logic_channels) and all(near(numbers[3], channel) for channel in logic_channels) and \
                near(numbers[2], 4 * sram_width + 2 * numbers[3])
        elif re.match(r"pins: north \d+ south \d+ west \d+ east \d+$", line):
            good = [int(value) for value in numbers] == [counts["north"], counts["south"], counts["west"], counts["east"]]
        else:
            faults.append(f"{outline}: unparsed line '{line}'")
            continue
        if good:
            agreed += 1
        else:
            faults.append(f"{outline}: '{line}' differs from the layout")
    for line in placements.read_text().splitlines():
        words = line.split()
        if len(words) != 4 or words[0] not in components:
            faults.append(f"{placements}: unparsed line '{line}'")
            continue
        component = components[words[0]]
        orient = ORIENTATIONS.get(component["orient"], component["orient"])
        if component["location"] and near(float(words[1]), component["location"][0]) and \
                near(float(words[2]), component["location"][1]) and words[3] == orient:
            agreed += 1
        else:
            faults.append(f"{placements}: {words[0]} at {words[1]} {words[2]} {words[3]}, layout "
                          f"{component['location']} {orient}")
    figures.append(f"flow reports agreeing with the layout: {agreed} lines of outline.txt and macros.txt")


def apply_edits(text, path):
    edits = [line.split() for line in Path(path).read_text().splitlines()
             if line.strip() and not line.lstrip().startswith("#")]
    if not edits:
        sys.exit(f"{path}: no edits")
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for words in edits:
        if words[0] == "move" and len(words) == 4:
            pattern = re.compile(r"^(\s*-\s+%s\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)\s+(-?\d+)" % re.escape(words[1]), re.M)
            replace = lambda match: f"{match.group(1)}{int(match.group(2)) + round(float(words[2]) * units)} " \
                                    f"{int(match.group(3)) + round(float(words[3]) * units)}"
        elif words[0] == "orient" and len(words) == 3:
            pattern = re.compile(r"^(\s*-\s+%s\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\([^)]*\)\s+)(\S+)" % re.escape(words[1]), re.M)
            replace = lambda match: f"{match.group(1)}{words[2]}"
        elif words[0] == "place_pin" and len(words) == 4:
            pattern = re.compile(r"^(\s*-\s+%s\s+\+\s+NET\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)\s+(-?\d+)" % re.escape(words[1]),
                                 re.M | re.S)
            replace = lambda match: f"{match.group(1)}{round(float(words[2]) * units)} {round(float(words[3]) * units)}"
        else:
            sys.exit(f"{path}: unknown edit '{' '.join(words)}'")
        text, count = pattern.subn(replace, text, count=1)
        if count != 1:
            sys.exit(f"{path}: '{' '.join(words)}' matches nothing")
    return text


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError, AttributeError, subprocess.CalledProcessError) as error:
        print(f"FAULT the check could not run: {type(error).__name__} {error}")
        print("FAIL: top floorplan, the check could not run")
        sys.exit(1)
