#!/usr/bin/env python3

import argparse
import collections
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import read_netlist

CHAINS = 8
SCAN_LINE = re.compile(r"^SCAN (\d+) ([01xzXZ]{8}) ([01]{8})$")


def read_chains(path):
    chains = {chain: [] for chain in range(CHAINS)}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2 or not words[0].isdigit() or int(words[0]) not in chains:
            raise ValueError(f"{path}:{number}: line not read: {line}")
        chains[int(words[0])].append(read_netlist.plain(words[1]))
    return chains


class Level:
    """A netlist whose chains may pass through instances of a hardened partition."""

    def __init__(self, module, partitions):
        self.module = module
        self.partitions = partitions
        self.drivers = module.drivers(lambda cell: self.partition_outputs(cell))

    def partition_outputs(self, cell):
        partition = self.partitions.get(cell)
        if partition is None:
            return None
        return {name for name, (direction, _) in partition.module.ports.items() if direction == "output"}

    def trace(self, chain):
        """Scan cells of one chain from scan_in to scan_out, and the inversions on the way."""
        order = []
        inversions = 0
        net = f"scan_out[{chain}]"
        seen = set()
        while True:
            driver = self.drivers.get(net)
            if driver is None:
                raise ValueError(f"net {net} has no driver")
            instance, pin = driver
            if instance is None:
                if net != f"scan_in[{chain}]":
                    raise ValueError(f"reaches input {net}")
                break
            if instance == "assign":
                net = pin
                continue
            if instance in seen:
                raise ValueError(f"loops through {instance}")
            seen.add(instance)
            cell, pins = self.module.instances[instance]
            if read_netlist.BUFFERS.match(cell):
                net = pins["A"]
            elif read_netlist.INVERTERS.match(cell):
                inversions += 1
                net = pins["A"]
            elif read_netlist.SCAN_FLOPS.match(cell) and pin in ("Q", "QN"):
                order.append(instance)
                inversions += pin == "QN"
                net = pins["SI"]
            elif cell in self.partitions and pin.startswith("scan_out["):
                inner = int(pin[len("scan_out["):-1])
                inner_order, inner_inversions = self.partitions[cell].trace(inner)
                order += [f"{instance}/{name}" for name in reversed(inner_order)]
                inversions += inner_inversions
                net = pins[f"scan_in[{inner}]"] if f"scan_in[{inner}]" in pins else pins["scan_in"]
            else:
                raise ValueError(f"passes through {cell} {instance}.{pin}")
            if net is None:
                raise ValueError(f"{instance} has no net on its scan input")
        order.reverse()
        return order, inversions

    def scan_cells(self):
        cells = [name for name, (cell, _) in self.module.instances.items() if read_netlist.SCAN_FLOPS.match(cell)]
        for name, (cell, _) in self.module.instances.items():
            if cell in self.partitions:
                cells += [f"{name}/{inner}" for inner in self.partitions[cell].scan_cells()]
        return cells


def expand(chains, partition_chains, partition_cells):
    """A top chain file names partition instances; put the partition's own chain in their place."""
    expanded = {}
    for chain, names in chains.items():
        cells = []
        for name in names:
            if name in partition_cells:
                cells += [f"{name}/{inner}" for inner in partition_chains[chain]]
            else:
                cells.append(name)
        expanded[chain] = cells
    return expanded


def run_simulation(args, netlists, half, cycles):
    argv = shlex.split(args.simulator) + [str(args.bench), *map(str, netlists), *map(str, args.extra),
                                          "--top", "check_scan_shift", "--work", str(args.work),
                                          "--timeout", str(args.timeout),
                                          "--plusarg", f"+half={half}", "--plusarg", f"+cycles={cycles}"]
    if args.top_level:
        argv += ["--define", "TOP_LEVEL"]
    done = subprocess.run(argv, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return done.returncode, done.stdout


def read_samples(output, cycles):
    outputs = {}
    inputs = {}
    for line in output.splitlines():
        if line.startswith("SCAN"):
            match = SCAN_LINE.match(line.strip())
            if not match:
                raise ValueError(f"line not read: {line}")
            cycle = int(match[1])
            outputs[cycle] = match[2].lower()[::-1]
            inputs[cycle] = match[3][::-1]
        elif line.startswith("CHECK") and line.strip() != "CHECK DONE":
            raise ValueError(line.strip())
    if "CHECK DONE" not in output:
        raise ValueError("the bench did not finish")
    if sorted(outputs) != list(range(1, cycles + 1)):
        raise ValueError(f"{len(outputs)} of {cycles} cycles read")
    return inputs, outputs


def latency_matches(inputs, outputs, chain, latency, inverted, last):
    """Cycles from latency on where scan_out shows the bit taken latency - 1 edges before."""
    faults = []
    for cycle in range(latency, last + 1):
        expected = int(inputs[cycle - latency + 1][chain]) ^ inverted
        seen = outputs[cycle][chain]
        if seen != str(expected):
            faults.append((cycle, seen, expected))
    return faults


def measured_latency(inputs, outputs, chain, last, half):
    # only latencies whose window holds the change to the complement
    for latency in range(1, last - half - 3):
        for inverted in (0, 1):
            if not latency_matches(inputs, outputs, chain, latency, inverted, last):
                return latency, inverted
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--top-level", action="store_true", help="the netlist is the top, with partitions in it")
    parser.add_argument("--partition-netlist", type=Path, help="the partition's netlist, for the top")
    parser.add_argument("--partition-chains", type=Path, help="the partition's chain file, for the top")
    parser.add_argument("--extra", type=Path, nargs="*", default=[], help="further models, such as the SRAM's")
    parser.add_argument("--bench", type=Path, required=True)
    parser.add_argument("--simulator", required=True, help="command that runs a netlist bench")
    parser.add_argument("--edits", type=Path, help="test case: edits made to a copy of the netlist")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--result", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    args.result.parent.mkdir(parents=True, exist_ok=True)
    lines = [f"netlist {args.netlist}", f"chains {args.chains}"]
    faults = []

    def finish():
        verdict = "PASS" if not faults else f"FAIL: {faults[0]}" + (f" (and {len(faults) - 1} more)" if len(faults) > 1 else "")
        lines.extend(f"fault: {fault}" for fault in faults)
        lines.append(verdict)
        args.result.write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 0 if not faults else 1

    # netlists and chain files
    try:
        netlist = args.netlist
        if args.edits:
            edits = read_netlist.read_edits(args.edits)
            netlist = args.work / f"edited_{args.netlist.name}"
            netlist.write_text(read_netlist.apply_edits(args.netlist.read_text(), edits))
            lines.append(f"test case {args.edits}: {len(edits)} edits, netlist copy {netlist}")
        partitions = {}
        netlists = [netlist]
        if args.top_level:
            if not args.partition_netlist or not args.partition_chains:
                raise ValueError("the top needs the partition's netlist and chain file")
            partition_module = read_netlist.read_top(args.partition_netlist)
            partitions[partition_module.name] = Level(partition_module, {})
            netlists.append(args.partition_netlist)
        top_name = "alewife_lrx" if args.top_level else None
        level = Level(read_netlist.read_top(netlist, top_name), partitions)
        chains = read_chains(args.chains)
        if args.top_level:
            partition_chains = read_chains(args.partition_chains)
            instances = {name for name, (cell, _) in level.module.instances.items() if cell in partitions}
            chains = expand(chains, partition_chains, instances)
    except (OSError, ValueError, KeyError) as error:
        faults.append(f"can't read the inputs: {error}")
        return finish()

    # every scan cell on exactly one chain
    listed = [name for names in chains.values() for name in names]
    cells = set(level.scan_cells())
    doubled = sorted(name for name, count in collections.Counter(listed).items() if count > 1)
    missing = sorted(cells - set(listed))
    unknown = sorted(set(listed) - cells)
    if doubled:
        faults.append(f"{len(doubled)} cells listed twice, first {doubled[0]}")
    if missing:
        faults.append(f"{len(missing)} scan cells on no chain, first {missing[0]}")
    if unknown:
        faults.append(f"{len(unknown)} listed cells not in the netlist, first {unknown[0]}")
    lines.append(f"scan cells {len(cells)}, listed {len(listed)}")

    # chains as wired in the netlist
    inversions = {}
    for chain in range(CHAINS):
        try:
            order, inverted = level.trace(chain)
        except (ValueError, KeyError) as error:
            faults.append(f"chain {chain} in the netlist: {error}")
            continue
        inversions[chain] = inverted
        if order != chains[chain]:
            position = next((index for index, (wired, named) in enumerate(zip(order, chains[chain]))
                             if wired != named), min(len(order), len(chains[chain])))
            faults.append(f"chain {chain}: the netlist wires {len(order)} cells and the chain file lists "
                          f"{len(chains[chain])}, first difference at position {position}")
    mux_cells = [(chain, position, name) for chain, names in chains.items()
                 for position, name in enumerate(names) if "u_clock_mux." in name]
    mux_total = len([name for name in cells if "u_clock_mux." in name])
    lines.append(f"clock mux flops {len(mux_cells)} of {mux_total} on chains "
                 + ", ".join(sorted({str(chain) for chain, _, _ in mux_cells})))
    if mux_total == 0:
        faults.append("no clock mux flop found")

    # shift simulation
    longest = max(len(names) for names in chains.values())
    half = longest + 8
    cycles = half + longest + 24
    code, output = run_simulation(args, netlists, half, cycles)
    (args.work / "shift.log").write_text(output)
    try:
        inputs, outputs = read_samples(output, cycles)
    except ValueError as error:
        faults.append(f"simulation: {error} (exit {code}, log {args.work / 'shift.log'})")
        return finish()
    if code:
        faults.append(f"simulation exit {code}, log {args.work / 'shift.log'}")

    lines.append(f"{'chain':<7}{'cells':>7}{'inversions':>12}{'shifted out after':>19}  result")
    for chain in range(CHAINS):
        length = len(chains[chain])
        inverted = inversions.get(chain, length) % 2
        mismatches = latency_matches(inputs, outputs, chain, length, inverted, cycles)
        if not mismatches:
            lines.append(f"{chain:<7}{length:>7}{inversions.get(chain, '-'):>12}{length:>19}  ok")
            continue
        latency, polarity = measured_latency(inputs, outputs, chain, cycles, half)
        if latency is None:
            seen = "none fits"
            fault = (f"chain {chain}: no latency fits, first miss at cycle {mismatches[0][0]} "
                     f"({mismatches[0][1]} for {mismatches[0][2]})")
        else:
            seen = f"{latency}{' inverted' if polarity != inverted else ''}"
            fault = f"chain {chain}: shifted out after {seen} cycles, expected {length}"
        lines.append(f"{chain:<7}{length:>7}{inversions.get(chain, '-'):>12}{seen:>19}  WRONG")
        faults.append(fault)
    return finish()


if __name__ == "__main__":
    sys.exit(main())
