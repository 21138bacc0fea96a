#!/usr/bin/env python3
"""Build the top-level testbench and run every bench run, in Verilator or in the project simulator."""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "tb"
FCLK_PERIOD = "+period_ns=0.9412"

RUNS = [
    "+test=workload",
    "+test=rate_b",
    "+test=backpressure",
    "+test=port_reset",
    "+test=fabric_reset",
    "+test=ring_reset",
    "+test=matcher",
    "+test=regions",
    "+test=flush",
    "+test=rate_switch",
    "+test=ring",
    "+test=test_mode",
]

# the partition's bench, which also runs in sign-off without the binds
PORT_RUNS = [
    "+test=stream",
    "+test=rate_b",
    "+test=restart",
    "+test=credit_latency",
    "+test=count_clear",
]

# The project's own checks reach inside the design by bind, which the sign-off
# bench refuses, so they are listed apart and join every run here.
BENCHES = {
    "top": ("alewife_lrx_tb", "rtl/alewife_lrx.f", "tb/alewife_lrx_tb.f", RUNS, [FCLK_PERIOD]),
    "port": ("lrx_port_tb", "rtl/lrx_port.f", "tb/lrx_port_tb.f", PORT_RUNS, []),
}
BINDS = "tb/binds.f"
BENCH = "top"

VERILATOR_WARNINGS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
                      "-Wno-TIMESCALEMOD", "-Wno-ZERODLY"]


def read_list(path):
    return [line.split("//")[0].strip() for line in path.read_text().splitlines() if line.split("//")[0].strip()]


def design_files(design_list, root=ROOT):
    files = read_list(root / design_list)
    memory = "tb/models/fakeregfile_128x64.sv"
    if BENCH == "top" and (root / memory).exists() and not any(Path(name).name == Path(memory).name for name in files):
        files.append(memory)
    return files


def cell_models():
    folder = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
    return sorted(str(path) for path in folder.glob("asap7sc7p5t_*.v"))


def file_list(design_list, root=ROOT):
    return design_files(design_list, root) + read_list(root / BENCHES[BENCH][2]) + read_list(root / BINDS)


def build_verilator(design_list, jobs, root=ROOT, build=None):
    build = build or BUILD
    folder = build / "verilator"
    argv = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", *VERILATOR_WARNINGS,
            "--x-initial", "unique", "--x-assign", "unique", "--top-module", BENCHES[BENCH][0],
            "--Mdir", str(folder), "-o", "bench", "-j", str(jobs),
            "-MAKEFLAGS", "OPT_FAST=-O1", "-MAKEFLAGS", "OPT_GLOBAL=-O1",
            *[argument for model in cell_models() for argument in ("-v", model)], *file_list(design_list, root)]
    started = time.time()
    done = subprocess.run(argv, cwd=root, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    (build / "verilator_build.log").write_text(done.stdout)
    if done.returncode:
        errors = [line for line in done.stdout.splitlines() if line.startswith("%Error")]
        sys.exit("bench build failed: " + (errors[0] if errors else f"see {build}/verilator_build.log"))
    print(f"built in {time.time() - started:.0f} s")
    return folder / "bench"


def verdict(output, code):
    body = re.split(r"^- (?:.*: Verilog \$finish|S i m u l a t i o n)", output, maxsplit=1, flags=re.M)[0]
    lines = [line.strip() for line in body.splitlines()
             if line.strip() and not line.startswith(("FIGURE ", "- "))]
    if "BENCH FAIL" in output:
        return re.search("BENCH FAIL.*", output)[0]
    if re.search(r"%(?:Error|Fatal)", output):
        return re.search(r"%(?:Error|Fatal).*", output)[0]
    if code:
        return f"exit code {code}"
    if not lines or lines[-1] != "BENCH PASS":
        return "no BENCH PASS at the end"
    return None


def run_verilator(program, plusargs, seed, build=None):
    build = build or BUILD
    name = plusargs.replace("+", "").replace(" ", ",")
    log = build / f"verilator.{name}.log"
    argv = [str(program), f"+verilator+seed+{seed}", *plusargs.split(), f"+seed={seed}", *BENCHES[BENCH][4]]
    started = time.time()
    done = subprocess.run(argv, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log.write_text(done.stdout)
    cpu = re.search(r"^- Verilator: cpu ([\d.]+) s", done.stdout, re.M)
    return name, verdict(done.stdout, done.returncode), time.time() - started, float(cpu[1]) if cpu else 0.0, done.stdout


def run_simulator(design_list, plusargs, seed):
    name = plusargs.replace("+", "").replace(" ", ",")
    log = BUILD / f"simulator.{name}.log"
    files = BUILD / f"simulator_files.{name}.f"
    files.write_text("\n".join(str(ROOT / path) for path in file_list(design_list)) + "\n")
    argv = ["poppy", "sim", "--threads", "1", "--build-threads", "1", "--timescale", "1ns/1ps",
            *[argument for model in cell_models() for argument in ("-v", model)],
            "-f", str(files), "--top", BENCHES[BENCH][0], "--seed", str(seed), *plusargs.split(), f"+seed={seed}",
            *BENCHES[BENCH][4]]
    started = time.time()
    done = subprocess.run(argv, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log.write_text(done.stdout)
    return name, verdict(done.stdout, done.returncode), time.time() - started, 0.0, done.stdout


# A test case is a patch on the design or the bench, applied to a copy of the
# sources. The case passes when at least one of its runs fails.
def run_case(patch, design_list, runs, seed, jobs):
    build = BUILD / "cases" / patch.stem
    root = build / "sources"
    shutil.rmtree(build, ignore_errors=True)
    root.mkdir(parents=True)
    for folder in ("rtl", "tb", "model"):
        shutil.copytree(ROOT / folder, root / folder)
    done = subprocess.run(["patch", "-p1", "-s", "-i", str(patch.resolve())], cwd=root,
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if done.returncode:
        sys.exit(f"case {patch.name}: patch does not apply: {done.stdout.strip()}")
    program = build_verilator(design_list, jobs, root, build)
    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        results = list(pool.map(lambda run: run_verilator(program, run, seed, build), runs))
    failed = [(name, problem) for name, problem, *_ in results if problem is not None]
    for name, problem, wall, cpu, _ in results:
        print(f"case {patch.stem:28} {name:20} {'FAIL' if problem else 'PASS'} {cpu or wall:7.1f} s"
              + (f"\n{'':30} {problem}" if problem else ""))
    if failed:
        print(f"case {patch.stem}: caught")
        return 0
    print(f"case {patch.stem}: NOT caught, every run passed")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", choices=["verilator", "project", "both"], default="verilator")
    parser.add_argument("--only", help="comma-separated test names")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--bench", choices=sorted(BENCHES), default="top", help="the top's bench or the partition's")
    parser.add_argument("--design", help="the design's file list (default: the bench's level)")
    parser.add_argument("--no-build", action="store_true")
    parser.add_argument("--case", type=Path, help="a patch under tests/cases that the listed runs must catch")
    arguments = parser.parse_args()

    global BENCH, BUILD
    BENCH = arguments.bench
    if BENCH != "top":
        BUILD = BUILD.parent / f"tb_{BENCH}"
    if not arguments.design:
        arguments.design = BENCHES[BENCH][1]
    BUILD.mkdir(parents=True, exist_ok=True)
    runs = BENCHES[BENCH][3]
    if arguments.only:
        wanted = arguments.only.split(",")
        runs = [run for run in runs if run.split("=")[1].split()[0] in wanted]
    if arguments.case:
        return run_case(arguments.case, arguments.design, runs, arguments.seed, arguments.jobs)

    results = []
    if arguments.simulator in ("verilator", "both"):
        program = BUILD / "verilator" / "bench"
        if not arguments.no_build:
            program = build_verilator(arguments.design, arguments.jobs)
        with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
            results += [("verilator", *result) for result in
                        pool.map(lambda run: run_verilator(program, run, arguments.seed), runs)]
    if arguments.simulator in ("project", "both"):
        with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
            results += [("simulator", *result) for result in
                        pool.map(lambda run: run_simulator(arguments.design, run, arguments.seed), runs)]

    failed = 0
    total = 0.0
    for simulator, name, problem, wall, cpu, output in results:
        figures = " ".join(re.findall(r"^FIGURE (\S+ \S+)", output, re.M))
        seconds = cpu if cpu else wall
        if simulator == "verilator":
            total += seconds
        print(f"{simulator:9} {name:20} {'PASS' if problem is None else 'FAIL'} {seconds:7.1f} s  {figures}"
              + ("" if problem is None else f"\n{'':30} {problem}"))
        failed += problem is not None
    if total:
        print(f"verilator runs together: {total:.1f} s of CPU")
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
