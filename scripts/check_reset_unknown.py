#!/usr/bin/env python3

import argparse
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# outputs of each level: judged from the release of their domain's reset, judged once the
# first queue restart has completed, or left out with the reason
PORT_OUTPUTS = {
    "nbr_credit_restart": ("control", ""),
    "nbr_credit_slots": ("control", ""),
    "nbr_match_valid": ("control", ""),
    "qw_clk": ("control", ""),
    "q_wen": ("control", ""),
    "q_port_halt": ("control", ""),
    "q_port_clear": ("control", ""),
    "ring_out_valid": ("control", ""),
    "ring_out_first": ("control", ""),
    "q_wptr_gray": ("after restart", "undefined until the first queue restart completes"),
    "q_region": ("after restart", "undefined until the first queue restart completes"),
    "nbr_match_tag": ("data", "qualified by nbr_match_valid"),
    "q_waddr": ("data", "qualified by q_wen"),
    "q_wdata": ("data", "qualified by q_wen"),
    "ring_out_data": ("data", "qualified by ring_out_valid"),
    "scan_out": ("test", "chain outputs, defined only in scan shift"),
}
TOP_OUTPUTS = {
    "nbr_credit_restart": ("control", ""),
    "nbr_credit_slots": ("control", ""),
    "nbr_match_valid": ("control", ""),
    "eg_valid": ("control", ""),
    "eg_restart": ("data", "a property of the presented row, qualified by eg_valid"),
    "ring_out_valid": ("control", ""),
    "ring_out_first": ("control", ""),
    "nbr_match_tag": ("data", "qualified by nbr_match_valid"),
    "eg_data": ("data", "qualified by eg_valid"),
    "eg_channel": ("data", "qualified by eg_valid"),
    "ring_out_data": ("data", "qualified by ring_out_valid"),
    "scan_out": ("test", "chain outputs, defined only in scan shift"),
}
LEVELS = {
    "port": ("check_reset_port", PORT_OUTPUTS, ["queue_running", "neighbor_restart_done", "initial_credit"]),
    "top": ("check_reset_top", TOP_OUTPUTS, ["neighbor_restart_done", "initial_credit"]),
}
# the fabric side of the queue restart, which the partition's bench takes from the RTL
BENCH_RTL = ["rtl/lrx_sync.sv", "rtl/lrx_reset_sync.sv", "rtl/lrx_queue_fabric_control.sv"]

SAMPLES = re.compile(r"^CHECK SAMPLES (\w+) (\d+) (\d+)$")
UNKNOWN = re.compile(r"^CHECK UNKNOWN (\w+) ([\d.]+) (\S+)$")
EVENT = re.compile(r"^CHECK EVENT (\w+) ([\d.]+)$")
START = re.compile(r"^CHECK START ([01xzXZ ]+)$")
DONE = re.compile(r"^CHECK DONE ([\d.]+)$")


def read_list(path):
    return [line.split("//")[0].strip() for line in Path(path).read_text().splitlines() if line.split("//")[0].strip()]


def patched_sources(sources, patch, folder):
    """Copies of the RTL sources with the test case's patch applied."""
    if folder.exists():
        shutil.rmtree(folder)
    copies = []
    for source in sources:
        path = Path(source)
        if path.is_absolute() or path.parts[0] != "rtl":
            copies.append(source)
            continue
        target = folder / path
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(ROOT / path, target)
        copies.append(str(target))
    done = subprocess.run(["patch", "-p1", "-d", str(folder), "-i", str(patch.resolve())],
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if done.returncode:
        raise ValueError(f"patch {patch} does not apply: {done.stdout.strip().splitlines()[-1]}")
    return copies


def judge(output, code, outputs, events_needed):
    """Rows of the table and the faults of one run."""
    faults = []
    samples = {}
    first_unknown = {}
    events = {}
    start = None
    done = None
    for line in output.splitlines():
        line = line.strip()
        if not line.startswith("CHECK"):
            continue
        if match := SAMPLES.match(line):
            samples[match[1]] = (int(match[2]), int(match[3]))
        elif match := UNKNOWN.match(line):
            first_unknown[match[1]] = (float(match[2]), match[3])
        elif match := EVENT.match(line):
            events[match[1]] = float(match[2])
        elif match := START.match(line):
            start = match[1]
        elif match := DONE.match(line):
            done = float(match[1])
        else:
            faults.append(f"bench line not read: {line}")
    if done is None:
        faults.append(f"the bench did not finish (exit {code})")
    elif code:
        faults.append(f"simulation exit {code}")
    rows = []
    for name, (kind, reason) in outputs.items():
        count, unknown = samples.get(name, (0, 0))
        if name not in samples:
            faults.append(f"no samples of {name}")
        if kind in ("control", "after restart"):
            if unknown:
                time, value = first_unknown.get(name, (0.0, "?"))
                faults.append(f"{name} unknown in {unknown} of {count} samples, first at {time:.3f} ns ({value[:32]})")
                verdict = "UNKNOWN"
            elif count == 0:
                faults.append(f"{name} was never judged")
                verdict = "NOT SAMPLED"
            else:
                verdict = "known"
        else:
            verdict = f"left out: {kind}, {reason}" + (f" ({unknown} unknown samples)" if unknown else "")
        judged_from = "queue restart" if kind == "after restart" else "reset release"
        rows.append(f"{name:<20}{count:>9}{unknown:>9}  {judged_from if kind in ('control', 'after restart') else '':<15}{verdict}")
    for name in samples:
        if name not in outputs:
            faults.append(f"output {name} has no class in the check")
    if start is None or not re.search("[xXzZ]", start):
        faults.append("the run did not start from unknown values")
    for event in events_needed:
        if event not in events:
            faults.append(f"event {event} never came")
    event_line = ", ".join(f"{name} {time:.1f} ns" for name, time in sorted(events.items(), key=lambda item: item[1]))
    return rows, event_line, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--sources", nargs="*", default=[], help="netlist or RTL files")
    parser.add_argument("--source-list", type=Path, help="file list of the RTL")
    parser.add_argument("--bench", type=Path, nargs="+", required=True)
    parser.add_argument("--simulator", required=True, help="command that runs a netlist bench")
    parser.add_argument("--run", action="append", default=[],
                        help="NAME or NAME:+plusarg,... ; one simulation each")
    parser.add_argument("--patch", type=Path, help="test case: patch made to a copy of the RTL")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--result", type=Path, required=True)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    args.result.parent.mkdir(parents=True, exist_ok=True)
    top, outputs, events_needed = LEVELS[args.level]
    lines = []
    faults = []

    def finish():
        lines.extend(f"fault: {fault}" for fault in faults)
        lines.append("PASS" if not faults else f"FAIL: {faults[0]}" + (f" (and {len(faults) - 1} more)" if len(faults) > 1 else ""))
        args.result.write_text("\n".join(lines) + "\n")
        print("\n".join(lines))
        return 0 if not faults else 1

    try:
        sources = list(args.sources)
        if args.source_list:
            sources += read_list(args.source_list)
        if not sources:
            raise ValueError("no design sources")
        for source in sources:
            if not (ROOT / source).exists() and not Path(source).exists():
                raise ValueError(f"{source} is missing")
        if args.patch:
            sources = patched_sources(sources, args.patch, args.work / "patched")
            lines.append(f"test case {args.patch}, applied to a copy of the RTL")
    except (OSError, ValueError) as error:
        faults.append(f"can't read the inputs: {error}")
        return finish()
    names = {Path(source).name for source in sources}
    helpers = [path for path in BENCH_RTL if Path(path).name not in names] if args.level == "port" else []
    lines.append("design " + " ".join(args.sources + ([str(args.source_list)] if args.source_list else [])))

    for run in args.run or ["default"]:
        name, _, plusargs = run.partition(":")
        work = args.work / name
        argv = shlex.split(args.simulator) + [*map(str, args.bench), *helpers, *sources, "--top", top,
                                              "--work", str(work), "--timeout", str(args.timeout)]
        for plusarg in filter(None, plusargs.split(",")):
            argv += ["--plusarg", plusarg]
        done = subprocess.run(argv, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        work.mkdir(parents=True, exist_ok=True)
        (work / "reset.log").write_text(done.stdout)
        rows, event_line, run_faults = judge(done.stdout, done.returncode, outputs, events_needed)
        lines.append("")
        lines.append(f"run {name}{' ' + plusargs if plusargs else ''}: {event_line or 'no events'}")
        lines.append(f"{'output':<20}{'samples':>9}{'unknown':>9}  {'judged from':<15}result")
        lines.extend(rows)
        faults += [f"{name}: {fault}" for fault in run_faults]
    lines.append("")
    return finish()


if __name__ == "__main__":
    sys.exit(main())
