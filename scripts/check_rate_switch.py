#!/usr/bin/env python3

import argparse
import concurrent.futures
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import read_netlist

ROOT = Path(__file__).resolve().parent.parent
PORTS = 8
# pclk_b lags pclk_a by a different phase on each port, so that the eight PHYs' phases
# spread over the whole pclk_b period and none puts two edges at one instant
OFFSETS_PS = [17 + 281 * port for port in range(PORTS)]
NARROWEST_PS = 500.0
TIMED_MARGIN_PS = 10.0
OUTPUTS = ("port_clk", "qw_clk")
KINDS = ("steady_a", "steady_b", "switch")
INPUT_PHASE_PS = {"steady_a": 500.0, "steady_b": 1000.0}
MUX_PINS = {"MUX_OUT": ("u_clock_mux.u_test_out.u_cell", "Y"),
            "GATE_A": ("u_clock_mux.u_gate_a.u_cell", "GCLK"),
            "GATE_B": ("u_clock_mux.u_gate_b.u_cell", "GCLK")}

PULSES = re.compile(r"^CHECK PULSES (\d+) (\w+) (\w+) (high|low) (\d+) ([\d.e+-]+) ([\d.]+) ([\d.e+-]+)$")
UNKNOWN = re.compile(r"^CHECK UNKNOWN_CLOCK (\d+) (\w+) (\d+) ([\d.]+)$")
EMPTY = re.compile(r"^CHECK EMPTY_SEGMENTS (\d+) (\w+) (\d+)$")
OVERLAP = re.compile(r"^CHECK OVERLAP (\d+) (\d+) ([\d.]+)$")
SWITCHES = re.compile(r"^CHECK SWITCHES (\d+) (\d+) (\d+) (\d+)$")
DONE = re.compile(r"^CHECK DONE ([\d.]+)$")
JUDGE = re.compile(r"^CHECK JUDGE ([\d.]+)$")
VIOLATION = re.compile(r"^TIMING_CHECK ([\d.]+) (\S+) (\S+) (\w+) ([\d.]+)$", re.M)


def reference(net):
    """A net as a hierarchical name: an escaped name needs its closing space."""
    if re.fullmatch(r"\w+(\[\d+\])?", net):
        return net
    return "\\" + net + " "


def mux_nets(partition_netlist, top_level):
    """Macros for the bench: the mux output and both gates, in the partition or in each copy of it."""
    module = read_netlist.read_top(partition_netlist)
    nets = {}
    for macro, (instance, pin) in MUX_PINS.items():
        if instance not in module.instances:
            raise ValueError(f"{instance} is not in {partition_netlist}")
        net = module.instances[instance][1].get(pin)
        if not net:
            raise ValueError(f"{instance}.{pin} has no net")
        nets[macro] = reference(net)
    if not top_level:
        return "".join(f"`define {macro} dut.{net}\n" for macro, net in nets.items())
    return "".join(f"`define {macro}_{port} dut.u_port{port}.{net}\n"
                   for port in range(PORTS) for macro, net in nets.items())


def read_run(output, port_of=lambda port: port):
    run = {"pulses": {}, "unknown": {}, "empty": {}, "overlap": {}, "switches": {}, "done": None, "judge": None,
           "faults": []}
    for line in output.splitlines():
        line = line.strip()
        if not line.startswith("CHECK"):
            continue
        if match := PULSES.match(line):
            port = port_of(int(match[1]))
            run["pulses"][(port, match[2], match[3], match[4])] = (int(match[5]), float(match[6]),
                                                                   float(match[7]), float(match[8]))
        elif match := UNKNOWN.match(line):
            run["unknown"][(port_of(int(match[1])), match[2])] = (int(match[3]), float(match[4]))
        elif match := EMPTY.match(line):
            run["empty"][(port_of(int(match[1])), match[2])] = int(match[3])
        elif match := OVERLAP.match(line):
            run["overlap"][port_of(int(match[1]))] = (int(match[2]), float(match[3]))
        elif match := SWITCHES.match(line):
            run["switches"][port_of(int(match[1]))] = (int(match[2]), int(match[3]), int(match[4]))
        elif match := DONE.match(line):
            run["done"] = float(match[1])
        elif match := JUDGE.match(line):
            run["judge"] = float(match[1])
        else:
            run["faults"].append(f"bench line not read: {line}")
    run["annotation"] = re.findall(r"^ANNOTATION (.*)$", output, re.M)
    run["timing_fault"] = "TIMING_CHECK FAULT" in output
    run["violations"] = [(float(time), instance, cell, check, float(short))
                         for time, instance, cell, check, short in VIOLATION.findall(output)
                         if run["judge"] is not None and float(time) >= run["judge"]]
    return run


def judge_port(run, port, switches, timed):
    """Faults of one port, and its figures for the table."""
    faults = []
    figures = {}
    switched = run["switches"].get(port)
    if switched is None or switched[:2] != (switches, switches):
        faults.append(f"switches {switched[:2] if switched else 'none'}, expected {switches} each way")
    overlap = run["overlap"].get(port)
    if overlap is None or overlap[0]:
        faults.append(f"both gates open together {overlap[0] if overlap else '?'} times, first at "
                      f"{overlap[1] if overlap else 0:.3f} ns")
    for output in OUTPUTS:
        unknown = run["unknown"].get((port, output))
        if unknown is None or unknown[0]:
            faults.append(f"{output} unknown {unknown[0] if unknown else '?'} times, first at "
                          f"{unknown[1] if unknown else 0:.3f} ns")
        empty = run["empty"].get((port, output))
        if empty is None or empty:
            faults.append(f"{output}: {empty if empty is not None else '?'} stretches between switches without a pulse")
        for kind in KINDS:
            for level in ("high", "low"):
                entry = run["pulses"].get((port, output, kind, level))
                if entry is None or entry[0] == 0:
                    faults.append(f"{output}: no {kind} {level} pulse")
                    continue
                figures[(output, kind, level)] = entry

        # without delays a steady clock keeps its input phases exactly; with them the
        # steady pulses are the reference for the pulses around a switch
        for level in ("high", "low"):
            steady = [figures[(output, kind, level)] for kind in ("steady_a", "steady_b")
                      if (output, kind, level) in figures]
            if len(steady) < 2:
                continue
            if not timed:
                for kind in ("steady_a", "steady_b"):
                    _, narrowest, _, widest = figures[(output, kind, level)]
                    phase = INPUT_PHASE_PS[kind]
                    if abs(narrowest - phase) > 0.5 or abs(widest - phase) > 0.5:
                        faults.append(f"{output}: steady {kind[-1].upper()} {level} pulses {narrowest:.1f} to "
                                      f"{widest:.1f} ps, not the input's {phase:.0f} ps")
                limit = NARROWEST_PS
            else:
                limit = min(entry[1] for entry in steady) - TIMED_MARGIN_PS
            figures[(output, "limit", level)] = limit
            for kind in KINDS:
                entry = figures.get((output, kind, level))
                if entry and entry[1] < limit:
                    faults.append(f"{output}: {kind} {level} pulse of {entry[1]:.1f} ps at {entry[2]:.3f} ns, "
                                  f"limit {limit:.1f} ps")
    return faults, figures


def simulate(args, include, name, plusargs, sdf):
    work = args.work / name
    argv = shlex.split(args.simulator) + [*map(str, args.bench), *map(str, args.netlists), *map(str, args.extra),
                                          "--top", args.bench_top, "--work", str(work), "--include", str(include),
                                          "--timeout", str(args.timeout)]
    for plusarg in plusargs:
        argv += ["--plusarg", plusarg]
    for scope, path in sdf:
        argv += ["--sdf", f"{scope}={path}"]
    if sdf:
        argv += ["--timing-checks"]
    done = subprocess.run(argv, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    work.mkdir(parents=True, exist_ok=True)
    (work / "switch.log").write_text(done.stdout)
    return done.returncode, done.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True, help="the partition's netlist, or the top's")
    parser.add_argument("--top-level", action="store_true", help="the netlist is the top, with partitions in it")
    parser.add_argument("--partition-netlist", type=Path, help="the partition's netlist, for the top")
    parser.add_argument("--extra", type=Path, nargs="*", default=[], help="further models, such as the SRAM's")
    parser.add_argument("--bench", type=Path, nargs="+", required=True)
    parser.add_argument("--simulator", required=True, help="command that runs a netlist bench")
    parser.add_argument("--sdf", type=Path, help="back-annotated delays of the partition; without it the cells have none")
    parser.add_argument("--top-sdf", type=Path, help="back-annotated delays of the top, beside --sdf for its partitions")
    parser.add_argument("--switches", type=int, default=50, help="switches each way on each port")
    parser.add_argument("--ports", type=int, default=PORTS, help="ports to run, on the partition")
    parser.add_argument("--edits", type=Path, help="test case: edits made to a copy of the partition's netlist")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--result", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    args.result.parent.mkdir(parents=True, exist_ok=True)
    timed = args.sdf is not None
    lines = [f"netlist {args.netlist}" + (f" with {args.partition_netlist}" if args.top_level else ""),
             f"delays {args.sdf if timed else 'none, functional cell models'}"
             + (f" in every partition, {args.top_sdf} in the top" if args.top_sdf else "")]
    faults = []

    def finish():
        lines.extend(f"fault: {fault}" for fault in faults)
        lines.append("PASS" if not faults else f"FAIL: {faults[0]}" + (f" (and {len(faults) - 1} more)" if len(faults) > 1 else ""))
        args.result.write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 0 if not faults else 1

    try:
        partition = args.partition_netlist if args.top_level else args.netlist
        if partition is None:
            raise ValueError("the top needs the partition's netlist")
        if args.top_sdf and not (args.top_level and timed):
            raise ValueError("the top's delays go with --top-level and the partition's --sdf")
        if args.top_level and timed and not args.top_sdf:
            raise ValueError("a timed top needs the top's own delays too")
        for path in [args.netlist, partition, *args.extra, *([args.sdf] if timed else []),
                     *([args.top_sdf] if args.top_sdf else [])]:
            if not path.exists():
                raise ValueError(f"{path} is missing")
        if args.edits:
            edits = read_netlist.read_edits(args.edits)
            edited = args.work / f"edited_{partition.name}"
            edited.write_text(read_netlist.apply_edits(partition.read_text(), edits))
            lines.append(f"test case {args.edits}: {len(edits)} edits, netlist copy {edited}")
            partition = edited
        args.netlists = [args.netlist, partition] if args.top_level else [partition]
        include = args.work / "nets"
        include.mkdir(exist_ok=True)
        (include / "rate_switch_nets.svh").write_text(mux_nets(partition, args.top_level))
    except (OSError, ValueError) as error:
        faults.append(f"can't read the inputs: {error}")
        return finish()

    # the partition runs once for each port's phase offset, the top once with all eight
    switches = f"+switches={args.switches}"
    if args.top_level:
        args.bench_top = "check_rate_switch_top"
        sdf = []
        if timed:
            # the top's file adds its wires into partition pins to the partitions' own, so it goes last
            sdf = [(f"check_rate_switch_top.dut.u_port{port}", args.sdf) for port in range(PORTS)]
            sdf += [("check_rate_switch_top.dut", args.top_sdf)]
        code, output = simulate(args, include, "top", [switches], sdf)
        runs = [(code, read_run(output))]
        ports = list(range(PORTS))
    else:
        args.bench_top = "check_rate_switch"
        sdf = [("check_rate_switch.dut", args.sdf)] if timed else []
        ports = list(range(args.ports))
        with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
            outputs = list(pool.map(lambda port: simulate(args, include, f"port{port}",
                                                          [f"+offset_ps={OFFSETS_PS[port]}", switches,
                                                           f"+seed={port + 1}"], sdf), ports))
        runs = [(code, read_run(output, lambda _, port=port: port)) for port, (code, output) in zip(ports, outputs)]

    # one table of all ports
    merged = {"pulses": {}, "unknown": {}, "empty": {}, "overlap": {}, "switches": {}, "annotation": set(),
              "violations": []}
    for code, run in runs:
        faults += run["faults"]
        if run["done"] is None:
            faults.append(f"the bench did not finish (exit {code})")
        elif code:
            faults.append(f"simulation exit {code}" + (f" ({run['annotation'][-1]})" if run["annotation"] else ""))
        if timed and not run["annotation"]:
            faults.append("no report of the delay annotation")
        if run["timing_fault"]:
            faults.append("no report of the timing checks")
        merged["violations"] += run["violations"]
        for key in ("pulses", "unknown", "empty", "overlap", "switches"):
            merged[key].update(run[key])
        merged["annotation"].update(run["annotation"])

    offsets = [merged["switches"].get(port, (0, 0, OFFSETS_PS[port]))[2] for port in ports]
    lines.append(f"{args.switches} switches each way on each of {len(ports)} ports, pclk_b lagging pclk_a by "
                 + ", ".join(str(offset) for offset in offsets) + " ps")
    lines.append(f"{'port':<6}{'output':<10}{'steady A hi/lo':>16}{'steady B hi/lo':>17}{'switch hi/lo':>15}"
                 f"{'limit hi/lo':>14}  switches")
    narrowest = {level: (float("inf"), "") for level in ("high", "low")}
    total = [0, 0]
    duty = []
    for port in ports:
        port_faults, figures = judge_port(merged, port, args.switches, timed)
        faults += [f"port {port}: {fault}" for fault in port_faults]
        switched = merged["switches"].get(port)
        if switched:
            total[0] += switched[0]
            total[1] += switched[1]
        for name in OUTPUTS:
            def pair(kind):
                high = figures.get((name, kind, "high"))
                low = figures.get((name, kind, "low"))
                return f"{high[1] if high else float('nan'):.1f}/{low[1] if low else float('nan'):.1f}"
            limits = (f"{figures.get((name, 'limit', 'high'), float('nan')):.1f}/"
                      f"{figures.get((name, 'limit', 'low'), float('nan')):.1f}")
            lines.append(f"{port:<6}{name:<10}{pair('steady_a'):>16}{pair('steady_b'):>17}{pair('switch'):>15}"
                         f"{limits:>14}  {f'{switched[0]}+{switched[1]}' if switched else '-'}")
            for level in ("high", "low"):
                for kind in KINDS:
                    entry = figures.get((name, kind, level))
                    if entry and entry[1] < narrowest[level][0]:
                        narrowest[level] = (entry[1], f"port {port} {name} {kind} at {entry[2]:.3f} ns")
            parts = []
            for kind in ("steady_a", "steady_b"):
                high = figures.get((name, kind, "high"))
                low = figures.get((name, kind, "low"))
                if high and low:
                    parts.append(f"{kind[-1].upper()} {100 * high[1] / (high[1] + low[1]):.2f}% "
                                 f"({high[1] - INPUT_PHASE_PS[kind]:+.1f} ps high)")
            duty.append(f"  port {port} {name}: " + ", ".join(parts))

    lines.append(f"switches: {total[0]} to rate B, {total[1]} to rate A")
    for level in ("high", "low"):
        width, where = narrowest[level]
        lines.append(f"narrowest {level} pulse: {width:.1f} ps ({where})")
    if timed:
        lines.extend(f"annotation: {line}" for line in sorted(merged["annotation"]))
        # the mux's synchronizer first stages take phy_rate_b asynchronously and are expected
        # to miss; a miss at any other mux cell, the gates' enables above all, is a fault
        mux = [violation for violation in merged["violations"] if ".u_clock_mux." in violation[1]]
        expected = [violation for violation in mux if re.search(r"\.u_sync_\w+\.stage1\b", violation[1])]
        lines.append(f"setup and hold checks while judged: {len(merged['violations'])} violations, "
                     f"{len(mux)} in the clock mux, {len(expected)} of them at synchronizer first stages")
        others = sorted({instance.split(".", 2)[-1] for _, instance, _, _, _ in merged["violations"]
                         if ".u_clock_mux." not in instance})
        if others:
            lines.append("violations outside the clock mux at " + ", ".join(others))
        for time, instance, cell, check, short in mux:
            if (time, instance, cell, check, short) not in expected:
                faults.append(f"{check} violation at {instance} ({cell}) at {time:.3f} ns, short by {short:.1f} ps")
        lines.append("duty cycle of the steady pulses, high / (high + low)")
        lines.extend(duty)
    return finish()


if __name__ == "__main__":
    sys.exit(main())
