#!/usr/bin/env python3

import argparse
import concurrent.futures
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_rate_switch
import check_scan_shift
import read_netlist

ROOT = Path(__file__).resolve().parent.parent
RUN_NS = 200.0
PHASE_PS = {0: 500.0, 1: 1030.0}
NARROWEST_PS = 500.0
OUTPUTS = ("port_clk", "qw_clk")

PORTS = 8
STATE = re.compile(r"^CHECK STATE (\d+) ([01xzXZ]+)$")
FOLLOW = re.compile(r"^CHECK FOLLOW (\d+) (\d+) ([\d.]+) ([\d.]+)$")


def mux_flops(module):
    """The clock mux's scan flops by name, with the net of each one's output and its polarity."""
    flops = []
    for name, (cell, pins) in sorted(module.instances.items()):
        if not name.startswith("u_clock_mux.") or not read_netlist.SCAN_FLOPS.match(cell):
            continue
        if pins.get("QN"):
            flops.append((name, pins["QN"], True))
        elif pins.get("Q"):
            flops.append((name, pins["Q"], False))
        else:
            raise ValueError(f"{name} has no output net")
    if not flops:
        raise ValueError("no clock mux flop found")
    return flops


def bench_nets(partition, top_level):
    """Macros for the bench: the mux output and gates, and a line of each mux's flops."""
    flops = mux_flops(read_netlist.read_top(partition))
    reports = []
    for port in range(PORTS if top_level else 1):
        scope = f"dut.u_port{port}." if top_level else "dut."
        state = ", ".join(("!" if inverted else "") + scope + check_rate_switch.reference(net)
                          for _, net, inverted in flops)
        reports.append(f'$display("CHECK STATE {port} %b", {{{state}}});')
    return (check_rate_switch.mux_nets(partition, top_level)
            + "`define REPORT_STATES \\\n  " + " \\\n  ".join(reports) + "\n"), flops


def simulate(args, include, rate_b, seed, shifts):
    name = f"seed{seed}" if args.top_level else f"rate_{'b' if rate_b else 'a'}_seed{seed}"
    work = args.work / name
    argv = shlex.split(args.simulator) + [*map(str, args.bench), *map(str, args.netlists), *map(str, args.extra),
                                          "--top", args.bench_top, "--work", str(work),
                                          "--include", str(include), "--timeout", str(args.timeout),
                                          "--plusarg", f"+seed={seed}", "--plusarg", f"+shifts={shifts}"]
    if rate_b:
        argv += ["--plusarg", "+rate_b"]
    done = subprocess.run(argv, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    work.mkdir(parents=True, exist_ok=True)
    (work / "mux.log").write_text(done.stdout)
    return done.returncode, done.stdout, work / "mux.log"


def read_output(code, output, log):
    """Bench figures of one run, with the mux states and follow counts of each port."""
    states = {}
    follows = {}
    rest = []
    for line in output.splitlines():
        if match := STATE.match(line.strip()):
            states[int(match[1])] = match[2].lower()
        elif match := FOLLOW.match(line.strip()):
            follows[int(match[1])] = (int(match[2]), float(match[3]), float(match[4]))
        else:
            rest.append(line)
    run = check_rate_switch.read_run("\n".join(rest))
    run["states"] = states
    run["follows"] = follows
    run["faults"] = list(run["faults"])
    if run["done"] is None or run["judge"] is None:
        run["faults"].append(f"the bench did not finish (exit {code}, log {log})")
    elif code:
        run["faults"].append(f"simulation exit {code}, log {log}")
    return run


def judge(run, port, rate_b):
    """Faults of one port in one run, its mux state after the shift and its figures."""
    faults = []
    state = run["states"].get(port)
    follow = run["follows"].get(port)
    if state is None or not re.fullmatch(r"[01]+", state):
        faults.append(f"mux state after the shift not known: {state}")
    if follow is None:
        faults.append("no report of the outputs against the selected clock")
    elif follow[0]:
        faults.append(f"outputs differ from pclk_{'b' if rate_b else 'a'} {follow[0]} times, first at {follow[1]:.3f} ns")
    overlap = run["overlap"].get(port)
    if overlap is None or overlap[0]:
        faults.append(f"both gates open together {overlap[0] if overlap else '?'} times, first at "
                      f"{overlap[1] if overlap else 0:.3f} ns")

    # every pulse after the reset is the selected clock's own
    steady = "steady_b" if rate_b else "steady_a"
    other = "steady_a" if rate_b else "steady_b"
    phase = PHASE_PS[rate_b]
    least = int(RUN_NS * 1000.0 / (2 * phase)) - 2
    figures = {}
    for name in OUTPUTS:
        unknown = run["unknown"].get((port, name))
        if unknown is None or unknown[0]:
            faults.append(f"{name} unknown {unknown[0] if unknown else '?'} times, first at "
                          f"{unknown[1] if unknown else 0:.3f} ns")
        for level in ("high", "low"):
            entry = run["pulses"].get((port, name, steady, level))
            stray = run["pulses"].get((port, name, other, level))
            if entry is None or stray is None:
                faults.append(f"{name}: no report of {level} pulses")
                continue
            count, narrowest, at, widest = entry
            figures[(name, level)] = entry
            if stray[0]:
                faults.append(f"{name}: {stray[0]} {level} pulses counted against the other rate")
            if count < least:
                faults.append(f"{name}: {count} {level} pulses in {RUN_NS:.0f} ns, expected at least {least}")
            if count and narrowest < NARROWEST_PS:
                faults.append(f"{name}: {level} pulse of {narrowest:.1f} ps at {at:.3f} ns, limit {NARROWEST_PS:.0f} ps")
            if count and (abs(narrowest - phase) > 0.5 or abs(widest - phase) > 0.5):
                faults.append(f"{name}: {level} pulses {narrowest:.1f} to {widest:.1f} ps, not the input's {phase:.0f} ps")
    for level in ("high", "low"):
        entry = run["pulses"].get((port, "port_clk_in_reset", steady, level))
        if entry:
            figures[("reset", level)] = entry
    if follow:
        figures["margin"] = follow[2]
    return faults, state, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True, help="the partition's netlist, or the top's")
    parser.add_argument("--chains", type=Path, required=True, help="the netlist's chain file")
    parser.add_argument("--top-level", action="store_true", help="the netlist is the top, with partitions in it")
    parser.add_argument("--partition-netlist", type=Path, help="the partition's netlist, for the top")
    parser.add_argument("--partition-chains", type=Path, help="the partition's chain file, for the top")
    parser.add_argument("--extra", type=Path, nargs="*", default=[], help="further models, such as the SRAM's")
    parser.add_argument("--bench", type=Path, nargs="+", required=True)
    parser.add_argument("--simulator", required=True, help="command that runs a netlist bench")
    parser.add_argument("--seeds", type=int, default=20, help="shift seeds at each rate on the partition, in all on the top")
    parser.add_argument("--edits", type=Path, help="test case: edits made to a copy of the partition's netlist")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--result", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    args.result.parent.mkdir(parents=True, exist_ok=True)
    lines = [f"netlist {args.netlist}" + (f" with {args.partition_netlist}" if args.top_level else ""),
             f"chains {args.chains}", "delays none, functional cell models"]
    faults = []

    def finish():
        lines.extend(f"fault: {fault}" for fault in faults)
        lines.append("PASS" if not faults else f"FAIL: {faults[0]}" + (f" (and {len(faults) - 1} more)" if len(faults) > 1 else ""))
        args.result.write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 0 if not faults else 1

    try:
        partition = args.partition_netlist if args.top_level else args.netlist
        if partition is None or (args.top_level and args.partition_chains is None):
            raise ValueError("the top needs the partition's netlist and chain file")
        for path in [args.netlist, partition, *args.extra]:
            if not path.exists():
                raise ValueError(f"{path} is missing")
        if args.edits:
            edits = read_netlist.read_edits(args.edits)
            edited = args.work / f"edited_{partition.name}"
            edited.write_text(read_netlist.apply_edits(partition.read_text(), edits))
            lines.append(f"test case {args.edits}: {len(edits)} edits, netlist copy {edited}")
            partition = edited
        args.netlists = [args.netlist, partition] if args.top_level else [partition]
        chains = check_scan_shift.read_chains(args.chains)
        if args.top_level:
            instances = {f"u_port{port}" for port in range(PORTS)}
            chains = check_scan_shift.expand(chains, check_scan_shift.read_chains(args.partition_chains), instances)
        include = args.work / "nets"
        include.mkdir(exist_ok=True)
        nets, flops = bench_nets(partition, args.top_level)
        (include / "mux_after_shift_nets.svh").write_text(nets)
    except (OSError, ValueError, KeyError) as error:
        faults.append(f"can't read the inputs: {error}")
        return finish()

    # every chain filled, so that each mux flop holds shifted data
    shifts = max(len(names) for names in chains.values()) + 8
    lines.append(f"{shifts} shift cycles of random data, then test_mode low, rst_port_n low for 40 ns from the "
                 f"later port clock's start, and {RUN_NS:.0f} ns judged after its release")
    if args.top_level:
        # alternate ports at rate b, swapped from one seed to the next
        args.bench_top = "check_mux_after_shift_top"
        runs = [(None, seed) for seed in range(1, args.seeds + 1)]
        rates = lambda seed, port: (port % 2) ^ (seed % 2 == 0)
        ports = list(range(PORTS))
        lines.append(f"pclk_a 1.0 ns, pclk_b 2.06 ns starting 17 + 281 * port ps after it, {args.seeds} seeds, "
                     f"odd ports at rate b on odd seeds and even ports on even seeds")
    else:
        # each rate takes its own seeds, so that the two see different mux states
        args.bench_top = "check_mux_after_shift"
        runs = [(rate_b, rate_b * args.seeds + index) for rate_b in (0, 1) for index in range(1, args.seeds + 1)]
        rates = lambda seed, port: int(seed > args.seeds)
        ports = [0]
        lines.append(f"pclk_a 1.0 ns, pclk_b 2.06 ns starting 0 to 2.06 ns after it, {args.seeds} seeds at each rate")
    lines.append("mux state bits: " + " ".join(f"{index}={name[len('u_clock_mux.'):].split('$')[0]}"
                                                for index, (name, _, _) in enumerate(flops)))

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        outputs = list(pool.map(lambda run: simulate(args, include, run[0], run[1], shifts), runs))

    width = max(len(flops), 9)
    lines.append(f"{'rate':<6}{'seed':>5}{'port':>6}  {'mux state':<{width}}{'port_clk hi/lo':>17}{'qw_clk hi/lo':>17}"
                 f"{'in reset hi/lo':>17}  result")
    states = {0: set(), 1: set()}
    failed = 0
    judged = 0
    narrowest_reset = (float("inf"), "")
    margin = (float("inf"), "")
    for (_, seed), (code, output, log) in zip(runs, outputs):
        run = read_output(code, output, log)
        faults += [f"seed {seed}: {fault}" for fault in run["faults"]]
        for port in ports:
            rate_b = rates(seed, port)
            where = f"rate {'ab'[rate_b]} seed {seed}" + (f" port {port}" if args.top_level else "")
            port_faults, state, figures = judge(run, port, rate_b)

            def pair(name):
                widths = [figures.get((name, level)) for level in ("high", "low")]
                return "/".join(f"{entry[1]:.1f}" if entry and entry[0] else "-" for entry in widths)

            lines.append(f"{'ab'[rate_b]:<6}{seed:>5}{port:>6}  {state or '?':<{width}}{pair('port_clk'):>17}"
                         f"{pair('qw_clk'):>17}{pair('reset'):>17}  {'ok' if not port_faults else 'WRONG'}")
            if state:
                states[rate_b].add(state)
            for level in ("high", "low"):
                entry = figures.get(("reset", level))
                if entry and entry[0] and entry[1] < narrowest_reset[0]:
                    narrowest_reset = (entry[1], f"{level}, {where} at {entry[2]:.3f} ns")
            if figures.get("margin", float("inf")) < margin[0]:
                margin = (figures["margin"], where)
            judged += 1
            failed += bool(port_faults)
            faults += [f"{where}: {fault}" for fault in port_faults]

    lines.append(f"distinct mux states after the shift: {len(states[0])} at rate a, {len(states[1])} at rate b")
    lines.append(f"narrowest port_clk pulse during the reset, not judged: {narrowest_reset[0]:.1f} ps ({narrowest_reset[1]})")
    lines.append(f"latest settling during the reset: outputs last differ from the selected pin {margin[0]:.3f} ns "
                 f"before the release ({margin[1]})")
    lines.append(f"ports judged: {judged} in {len(runs)} runs, failed {failed}")
    return finish()


if __name__ == "__main__":
    sys.exit(main())
