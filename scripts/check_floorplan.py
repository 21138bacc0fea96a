#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from read_layout import bus_bits, layer_number, read_def, read_lef_cells, read_settings

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--chains", help="the flow's list of chains, to compare with the netlist")
    args = parser.parse_args()

    faults = []
    notes = []
    settings = read_settings(args.settings)
    layout = read_def(args.def_file)
    cells = read_lef_cells(args.lef)
    die = layout["die"]
    components = layout["components"]
    pins = layout["pins"]

    # core and utilization
    if not layout["rows"]:
        faults.append("the DEF has no rows")
        core = die
    else:
        core = [min(row[0] for row in layout["rows"]), min(row[1] for row in layout["rows"]),
                max(row[2] for row in layout["rows"]), max(row[3] for row in layout["rows"])]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    missing = set()
    for name, component in components.items():
        cell = cells.get(component["master"])
        if cell is None:
            missing.add(component["master"])
            continue
        if not component["master"].startswith(PHYSICAL):
            cell_area += cell["size"][0] * cell["size"][1]
    if missing:
        faults.append(f"cells without a LEF: {', '.join(sorted(missing)[:5])}")
    utilization = cell_area / core_area if core_area else 0.0
    target = float(settings["core_utilization"])
    limit = float(settings["utilization_limit"])
    notes.append(f"utilization {100 * utilization:.1f}% (start {100 * target:.0f}%, limit {100 * limit:.0f}%), "
                 f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")
    if utilization < target - 0.01 or utilization > limit:
        faults.append(f"utilization {100 * utilization:.1f}% lies outside {100 * (target - 0.01):.0f}% to {100 * limit:.0f}%")

    # keep-outs: every cell inside the core, every macro by its orientation
    orientations = settings["macro_orientations"].split()
    unplaced = 0
    for name, component in components.items():
        if component["location"] is None:
            unplaced += 1
            continue
        cell = cells.get(component["master"])
        if cell is None:
            continue
        x, y = component["location"]
        width, height = cell["size"]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        if x < core[0] - 1e-6 or y < core[1] - 1e-6 or x + width > core[2] + 1e-6 or y + height > core[3] + 1e-6:
            faults.append(f"{name} lies outside the core, in the keep-out at the die edge")
        if cell["class"] == "BLOCK":
            orient = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}.get(component["orient"], component["orient"])
            if orient not in orientations:
                faults.append(f"macro {name} is in {orient}, allowed {' '.join(orientations)}")
    if unplaced:
        faults.append(f"{unplaced} cells are not placed")

    # pins: side, layer and order
    horizontal = settings["pin_layer_horizontal"]
    vertical = settings["pin_layer_vertical"]

    def side(pin):
        x, y = pins[pin]["location"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(distances, key=distances.get)

    edges = {
        "south": (bus_bits(pins, settings["south_pins"].split() + settings["south_clock_pins"].split()), vertical),
        "north": (bus_bits(pins, settings["north_pins"].split()), vertical),
        "west": (bus_bits(pins, settings["west_pins"].split() + [settings["scan_in_port"]]), horizontal),
        "east": (bus_bits(pins, settings["east_pins"].split() + [settings["scan_out_port"]]), horizontal),
    }
    assigned = set()
    for edge, (names, layer) in edges.items():
        for pin in names:
            assigned.add(pin)
            entry = pins[pin]
            if entry["location"] is None:
                faults.append(f"pin {pin} is not placed")
                continue
            if side(pin) != edge:
                faults.append(f"pin {pin} is on the {side(pin)} edge, not the {edge} edge")
            if entry["layer"] != layer:
                faults.append(f"pin {pin} is on {entry['layer']}, not {layer}")
    for edge in ("south", "north"):
        names = bus_bits(pins, settings[f"{edge}_pins"].split())
        xs = [pins[pin]["location"][0] for pin in names if pins[pin]["location"]]
        if any(later <= earlier for earlier, later in zip(xs, xs[1:])):
            faults.append(f"{edge} pins are not in port and bit order from west to east")
    clocks = [pins[pin]["location"][0] for pin in bus_bits(pins, settings["south_clock_pins"].split())]
    middle = (die[0] + die[2]) / 2
    if clocks and max(abs(x - middle) for x in clocks) > 0.05 * (die[2] - die[0]):
        faults.append("the clock pins are not at the middle of the south edge")
    for pin, entry in pins.items():
        if pin in assigned:
            continue
        if entry["special"]:
            if entry["layer"] != settings["strap_layer"]:
                faults.append(f"supply pin {pin} is on {entry['layer']}, not {settings['strap_layer']}")
        else:
            faults.append(f"pin {pin} is on no edge list of the settings")

    # routing layers
    top = layer_number(settings["top_routing_layer"])
    for text in (settings["signal_layers"], settings["clock_layers"]):
        low, high = (layer_number(name) for name in text.split("-"))
        if high is None or high > top or low is None or low < 1:
            faults.append(f"routing layers {text} leave M1 to {settings['top_routing_layer']}")
    used = set(layout["special_layers"])
    for connections, layers in layout["nets"].values():
        used.update(layers)
    for layer in sorted(used):
        number = layer_number(layer)
        if number is None or number > top:
            faults.append(f"wires on {layer}, above {settings['top_routing_layer']}")

    # scan chains
    chain_count = int(settings["scan_chain_count"])
    first_stage = re.compile(settings["synchronizer_first_stage"])
    by_pin = {}
    for net, (connections, _) in layout["nets"].items():
        for owner, pin in connections:
            by_pin[(owner, pin)] = net
    nets = layout["nets"]
    scan_flops = {name for name, component in components.items()
                  if "SI" in cells.get(component["master"], {"pins": set()})["pins"]}
    seen = set()
    lengths = []
    chains = []
    for chain in range(chain_count):
        scan_in = bus_bits(pins, [settings["scan_in_port"]])[chain]
        scan_out = bus_bits(pins, [settings["scan_out_port"]])[chain]
        if side(scan_in) != "west" or side(scan_out) != "east":
            faults.append(f"chain {chain} does not run from the west edge to the east edge")
        net = by_pin.get(("PIN", scan_in))
        order = []
        while net is not None:
            # the next scan input or the scan output, through buffers and inverters
            following = []
            reached_out = False
            frontier = [net]
            visited = set()
            while frontier:
                current = frontier.pop()
                if current in visited:
                    continue
                visited.add(current)
                for owner, pin in nets[current][0]:
                    if owner == "PIN" and pin == scan_out:
                        reached_out = True
                    elif pin == "SI":
                        following.append(owner)
                    elif pin == "A" and owner in components and \
                            components[owner]["master"].startswith(("BUF", "INV", "HB")):
                        if (owner, "Y") in by_pin:
                            frontier.append(by_pin[(owner, "Y")])
            if reached_out and not following:
                break
            if len(following) != 1 or reached_out:
                faults.append(f"chain {chain} breaks after {order[-1] if order else scan_in}")
                net = None
                break
            flop = following[0]
            if flop in seen:
                faults.append(f"chain {chain} meets {flop} a second time")
                net = None
                break
            seen.add(flop)
            order.append(flop)
            net = by_pin.get((flop, "QN"))
        if net is None:
            if not any(f"chain {chain} " in fault for fault in faults):
                faults.append(f"chain {chain} does not reach {scan_out}")
        elif order and first_stage.search(order[-1]):
            faults.append(f"chain {chain} ends on a synchronizer's first stage, {order[-1]}")
        lengths.append(len(order))
        chains.append(order)
    left = scan_flops - seen
    if left:
        faults.append(f"{len(left)} scan flip-flops are on no chain, such as {sorted(left)[0]}")
    if lengths and max(lengths) - min(lengths) > 2:
        faults.append(f"chains are not balanced: {lengths}")
    notes.append(f"scan chains: {lengths}")
    if args.chains:
        listed = defaultdict(list)
        for line in Path(args.chains).read_text().splitlines():
            chain, name = line.split(maxsplit=1)
            listed[int(chain)].append(name)
        for chain, order in enumerate(chains):
            if listed[chain] != order:
                faults.append(f"chain {chain} differs from {args.chains}")

    for note in notes:
        print(note)
    for fault in faults:
        print(f"FAULT {fault}")
    print(f"floorplan check: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
