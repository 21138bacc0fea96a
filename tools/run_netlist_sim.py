#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL_SOURCE = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
MODULE = re.compile(r"^module\b.*?^endmodule\b", re.S | re.M)
PRECISION = "1ns/10fs"


def cell_models(folder):
    """Copy the kit's RVT models and derive LVT and SLVT ones, which the kit leaves out."""
    sources = sorted(CELL_SOURCE.glob("asap7sc7p5t_*.v")) + [CELL_SOURCE / "empty.v"]
    if not sources[0].exists():
        sys.exit(f"no cell models in {CELL_SOURCE}")
    wanted = [folder / f"{source.stem}_{flavor}.v" for source in sources for flavor in ("R", "L", "SL")]
    if all(path.exists() for path in wanted) and PRECISION in wanted[0].read_text():
        return wanted
    folder.mkdir(parents=True, exist_ok=True)
    for source in sources:
        text = source.read_text()
        for flavor in ("R", "L", "SL"):
            if flavor == "R":
                body = text
            else:
                # modules only, since the primitives are already defined by the RVT copy
                body = "\n".join(match.group(0) for match in MODULE.finditer(text))
                body = "`timescale 1ns/10ps\n" + re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", body)
            # a precision of 10 fs, so that back-annotated delays are not rounded to the
            # kit's 10 ps and pulse widths keep their tenths of a picosecond
            body = body.replace("`timescale 1ns/10ps", f"`timescale {PRECISION}")
            handle, temporary = tempfile.mkstemp(dir=folder, suffix=".tmp")
            with os.fdopen(handle, "w") as output:
                output.write(body)
            os.replace(temporary, folder / f"{source.stem}_{flavor}.v")
    return wanted


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+", help="bench, netlist and RTL sources")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", type=Path, required=True, help="folder of the log")
    parser.add_argument("--cells", type=Path, default=ROOT / "build" / "checks" / "cells",
                        help="folder of the run-time copy of the cell models")
    parser.add_argument("--sdf", action="append", default=[],
                        help="SCOPE=FILE: back-annotate delays, with timing checks off; once a file")
    parser.add_argument("--timing-checks", action="store_true",
                        help="with delays: report setup and hold violations without acting on them")
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--include", action="append", default=[])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600, help="seconds")
    args = parser.parse_intermixed_args()

    args.work.mkdir(parents=True, exist_ok=True)
    argv = ["poppy", "sim", "--threads", str(args.threads), "--build-threads", str(args.threads),
            "--timescale", "1ns/1ps", "--top", args.top, "--seed", str(args.seed)]
    for path in cell_models(args.cells):
        argv += ["-v", str(path)]
    violations = args.work / "violations.tsv"
    if args.sdf:
        # violations are reported only, since a checked flop would turn the asynchronous
        # rate and reset pins into X
        for delays in args.sdf:
            argv += ["-sdf", f"max:{delays}"]
        argv += ["-sdf_port_wires", "+no_notifier"]
        argv += ["-tchk_report", str(violations)] if args.timing_checks else ["-notimingchecks"]
    else:
        argv += ["-nospecify"]
    argv += [f"+define+{name}" for name in args.define]
    argv += [f"+incdir+{folder}" for folder in args.include]
    argv += args.files + args.plusarg

    log = args.work / "simulation.log"
    try:
        done = subprocess.run(argv, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                              timeout=args.timeout)
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        log.write_text(output)
        print(output, end="")
        print(f"SIMULATION TIMEOUT after {args.timeout} s")
        return 124
    log.write_text(" ".join(argv) + "\n" + done.stdout)
    print(done.stdout, end="")
    if args.sdf:
        code = annotation(done.stdout, len(args.sdf))
        if args.timing_checks:
            code = code or timing_checks(done.stdout, violations)
        return code or done.returncode
    return done.returncode


def timing_checks(output, path):
    """Each violation as a line in the bench's own terms, in ns and ps."""
    unit = re.search(r"^\[tchk\] .*?unit (\d+)(fs|ps)\): (\d+) violation", output, re.M)
    if not unit or (int(unit[3]) and not path.exists()):
        print("TIMING_CHECK FAULT no report of the timing checks")
        return 3
    scale = int(unit[1]) * (1e-6 if unit[2] == "fs" else 1e-3)
    rows = path.read_text().splitlines() if path.exists() else []
    for row in rows[1:]:
        time, instance, cell, check, _, _, _, short = row.split("\t")
        print(f"TIMING_CHECK {int(time) * scale:.3f} {instance} {cell} {check.lstrip('$')} {int(short) * scale * 1000:.1f}")
    return 0


def annotation(output, files):
    """A line on each back-annotation in the bench's own terms; nonzero when part of one was lost."""
    summaries = re.findall(r"^\[sdf\] \S+ \(\w+, scope (\S+)\): cells (\d+)/(\d+) matched \((\d+) not found.*?"
                           r"IOPATH (\d+) \((\d+) applied\).*?INTERCONNECT/PORT (\d+) \((\d+) applied, (\d+) unresolved\)"
                           r".*?parse errors (\d+)", output, re.M)
    if len(summaries) != files:
        print(f"ANNOTATION FAULT {len(summaries)} summaries for {files} delay files")
        return 3
    code = 0
    for scope, *figures in summaries:
        matched, cells, missing, paths, applied, wires, wires_applied, unresolved, errors = map(int, figures)
        print(f"ANNOTATION {scope}: cells {matched} of {cells}, cell delays {applied} of {paths}, "
              f"wire delays {wires_applied} of {wires}")
        if missing or unresolved or errors or matched != cells or applied != paths:
            print(f"ANNOTATION FAULT {scope}: {missing} cells not found, {unresolved} wires unresolved, {errors} errors")
            code = 3
    return code


if __name__ == "__main__":
    sys.exit(main())
