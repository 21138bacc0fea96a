#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import os
import re
import subprocess
import sys
import time

GROUPS = ["pcs", "nbr", "eg", "ring"]
KIT_CORNERS = {"slow": "SLOW", "typical": "TYPICAL", "fast": "FAST"}
SCRIPTS = os.path.dirname(os.path.abspath(__file__))


class InputError(Exception):
    pass


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise InputError(f"missing {path}")
    return path


def digest(paths):
    sha = hashlib.sha1()
    for path in paths:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                sha.update(block)
    return sha.hexdigest()[:12]


def run(command, env, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s"
    return None if result.returncode == 0 else f"exit code {result.returncode}, see {log}"


def write_harness(netlist, path):
    """A module with the top's own ports and one instance of it, for the timing model."""
    with open(netlist) as handle:
        text = handle.read()
    start = text.find("module alewife_lrx")
    if start < 0:
        raise InputError(f"no module alewife_lrx in {netlist}")
    body = text[start:text.find("endmodule", start)]
    ports = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", body, re.M)
    if not ports:
        raise InputError(f"no port declarations in {netlist}")
    names = [name for _, _, name in ports]
    lines = [f"module views_harness ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    lines.append("  alewife_lrx u_block (" + ", ".join(f".{name}({name})" for name in names) + ");")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(names)


def scaled_model(source, target, factor):
    """A copy of the model whose timing tables are multiplied by factor."""
    scaled = 0

    def scale(match):
        nonlocal scaled
        scaled += 1
        numbers = re.sub(r"-?\d+(?:\.\d+)?(?:e-?\d+)?",
                         lambda number: f"{float(number.group(0)) * factor:.4g}", match.group(2))
        return match.group(1) + numbers

    with open(source) as handle:
        text = handle.read()
    text = re.sub(r"((?:cell_rise|cell_fall|rise_constraint|fall_constraint)\([^)]*\)\s*\{\s*values\()([^)]*)",
                  scale, text)
    if scaled == 0:
        raise InputError(f"no timing table found in {source}")
    with open(target, "w") as handle:
        handle.write(text)
    return scaled


def read_edits(path):
    factor = None
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "scale_timing" and len(words) == 2:
                factor = float(words[1])
            else:
                raise InputError(f"{path}: cannot read '{line.strip()}'")
    if factor is None:
        raise InputError(f"{path}: no edit")
    return factor


def read_slacks(path):
    """{port: (group, direction, setup, hold)} from a session's table; None where it did not end."""
    if not os.path.isfile(path):
        return None
    slacks, ended = {}, False
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                continue
            if fields[0] == "end":
                ended = int(fields[1]) == len(slacks)
                continue
            if len(fields) != 5 or fields[1] not in GROUPS:
                return None
            values = [None if value == "-" else float(value) for value in fields[3:5]]
            slacks[fields[0]] = (fields[1], fields[2], *values)
    return slacks if ended else None


def compare(model, flat, tolerance):
    """Rows by group, direction and check, and the reasons to fail."""
    rows, reasons = [], []
    if set(model) != set(flat):
        reasons.append(f"{len(set(model) ^ set(flat))} ports timed on one side only")
    table = {}
    for port in sorted(set(model) & set(flat)):
        group, direction, *model_values = model[port]
        flat_values = flat[port][2:]
        for check, model_slack, flat_slack in zip(("setup", "hold"), model_values, flat_values):
            entry = table.setdefault((group, direction, check), {"ports": 0, "model": [], "flat": [], "gaps": [], "one_side": 0})
            entry["ports"] += 1
            if (model_slack is None) != (flat_slack is None):
                entry["one_side"] += 1
                continue
            if model_slack is None:
                continue
            entry["model"].append(model_slack)
            entry["flat"].append(flat_slack)
            entry["gaps"].append((model_slack - flat_slack, port))
    for (group, direction, check), entry in sorted(table.items(), key=lambda item: (GROUPS.index(item[0][0]), item[0][1:])):
        if not entry["gaps"]:
            reasons.append(f"{group} {direction} {check}: no port timed")
            continue
        low = min(entry["gaps"])
        high = max(entry["gaps"])
        worst = max(entry["gaps"], key=lambda gap: abs(gap[0]))
        rows.append((group, direction, check, len(entry["gaps"]), min(entry["model"]), min(entry["flat"]), low[0], high[0], worst[1]))
        if entry["one_side"]:
            reasons.append(f"{group} {direction} {check}: {entry['one_side']} ports timed on one side only")
        if abs(worst[0]) > tolerance:
            reasons.append(f"{group} {direction} {check}: model {worst[0]:+.1f} ps from flat at {worst[1]}, tolerance {tolerance:g} ps")
    return rows, reasons


def timing_session(args, env, side, mode, corner, libs, output, log, extra):
    os.makedirs(os.path.dirname(output), exist_ok=True)
    if os.path.exists(output):
        os.remove(output)
    session = dict(env, BOUNDARY_SIDE=side, BOUNDARY_MODE=mode, BOUNDARY_LIBS=" ".join(libs),
                   BOUNDARY_TRANSITION=str(args.transition), BOUNDARY_OUT=output, **extra)
    started = time.time()
    failure = run([args.sta, "-no_splash", "-no_init", "-exit", os.path.join(SCRIPTS, "views_boundary.tcl")],
                  session, log, args.timeout)
    return failure, time.time() - started


def main():
    parser = argparse.ArgumentParser(description="Boundary timing of the top's timing models against flat timing.")
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--work", default="build/checks/views")
    parser.add_argument("--result", default="build/checks/views_timing.txt")
    parser.add_argument("--modes", nargs="+", default=["rate_a", "rate_b"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--read-only", nargs="*", default=["typical"],
                        help="corners whose models are only read and timed, without a flat comparison")
    parser.add_argument("--tolerance", type=float, default=10.0)
    parser.add_argument("--transition", type=float, default=20.0)
    parser.add_argument("--edits", help="edits of a bad model that the check must reject")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--sta", default="sta")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    os.makedirs(os.path.dirname(os.path.abspath(args.result)), exist_ok=True)
    env = dict(os.environ)
    started = time.time()
    lines = []

    try:
        top = os.path.join(args.views, "alewife_lrx")
        partition = os.path.join(args.views, "lrx_port")
        top_netlist = need(os.path.join(top, "alewife_lrx.v"))
        partition_netlist = need(os.path.join(partition, "lrx_port.v"))
        factor = read_edits(args.edits) if args.edits else None
        harness = os.path.join(args.work, "harness.v")
        count = write_harness(top_netlist, harness)
        lines.append(f"harness: alewife_lrx with its {count} ports ({top_netlist})")
        kit = {}
        for corner in set(args.corners + args.read_only):
            kit[corner] = env.get(f"KIT_{KIT_CORNERS[corner]}_LIBS", "").split()
            if not kit[corner]:
                raise InputError(f"KIT_{KIT_CORNERS[corner]}_LIBS is not set")
            for lib in kit[corner]:
                need(lib)
        models = {}
        for mode in args.modes:
            for corner in args.corners + args.read_only:
                model = need(os.path.join(top, f"alewife_lrx_{mode}_{corner}.lib"))
                if factor is not None:
                    copy = os.path.join(args.work, f"scaled_{mode}_{corner}.lib")
                    tables = scaled_model(model, copy, factor)
                    lines.append(f"bad input: {tables} tables of {model} scaled by {factor:g}")
                    model = copy
                models[mode, corner] = model
        spef = {corner: (need(os.path.join(top, f"alewife_lrx_{corner}.spef")),
                         need(os.path.join(partition, f"lrx_port_{corner}.spef"))) for corner in args.corners}
    except (InputError, OSError, ValueError) as error:
        with open(args.result, "w") as handle:
            handle.write("\n".join(lines + [f"FAIL: {error}"]) + "\n")
        print(f"FAIL: {error}")
        return 1

    # the model in the harness
    jobs = []
    for (mode, corner), model in models.items():
        name = f"model_{mode}_{corner}" + ("_scaled" if factor is not None else "")
        jobs.append(("model", mode, corner, kit[corner] + [model], os.path.join(args.work, name + ".tsv"),
                     os.path.join(args.work, name + ".log"), {"BOUNDARY_HARNESS": harness}))

    # The flat sessions are kept while their inputs are unchanged, so that a run on a
    # bad model repeats only the model's side.
    script = os.path.join(SCRIPTS, "views_boundary.tcl")
    keys = {corner: digest([top_netlist, partition_netlist, *spef[corner], script, *kit[corner]]) + f"_{args.transition:g}"
            for corner in args.corners}
    for mode in args.modes:
        for corner in args.corners:
            name = f"flat_{mode}_{corner}_{keys[corner]}"
            output = os.path.join(args.work, name + ".tsv")
            if read_slacks(output) is not None:
                lines.append(f"flat {mode} {corner}: kept from an earlier run with the same inputs ({output})")
                continue
            jobs.append(("flat", mode, corner, kit[corner], output, os.path.join(args.work, name + ".log"),
                         {"BOUNDARY_TOP_NETLIST": top_netlist, "BOUNDARY_PARTITION_NETLIST": partition_netlist,
                          "BOUNDARY_TOP_SPEF": spef[corner][0], "BOUNDARY_PARTITION_SPEF": spef[corner][1]}))

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: (job, timing_session(args, env, *job)), jobs))
    reasons = []
    for (side, mode, corner, libs, output, log, extra), (failure, seconds) in results:
        lines.append(f"{side} {mode} {corner}: {seconds:.0f} s" + (f", {failure}" if failure else ""))
        if failure:
            reasons.append(f"{side} session of {mode} at {corner} failed ({failure})")

    # comparison at the compared corners, a count of timed ports at the others
    table = [f"{'mode':<7} {'corner':<7} {'group':<5} {'dir':<6} {'check':<5} {'ports':>5} "
             f"{'model WNS':>10} {'flat WNS':>10} {'gap min':>8} {'gap max':>8}  worst gap at"]
    for mode in args.modes:
        for corner in args.corners:
            suffix = "_scaled" if factor is not None else ""
            model = read_slacks(os.path.join(args.work, f"model_{mode}_{corner}{suffix}.tsv"))
            flat = read_slacks(os.path.join(args.work, f"flat_{mode}_{corner}_{keys[corner]}.tsv"))
            if model is None or flat is None:
                reasons.append(f"{mode} {corner}: {'model' if model is None else 'flat'} table missing or cut short")
                continue
            rows, found = compare(model, flat, args.tolerance)
            reasons += [f"{mode} {corner}: {reason}" for reason in found]
            for group, direction, check, ports, model_wns, flat_wns, low, high, port in rows:
                table.append(f"{mode:<7} {corner:<7} {group:<5} {direction:<6} {check:<5} {ports:>5} "
                             f"{model_wns:>10.1f} {flat_wns:>10.1f} {low:>+8.1f} {high:>+8.1f}  {port}")
        for corner in args.read_only:
            suffix = "_scaled" if factor is not None else ""
            model = read_slacks(os.path.join(args.work, f"model_{mode}_{corner}{suffix}.tsv"))
            if model is None:
                reasons.append(f"{mode} {corner}: model table missing or cut short")
                continue
            timed = sum(1 for values in model.values() if values[2] is not None and values[3] is not None)
            lines.append(f"model {mode} {corner}: {timed} of {len(model)} ports timed for setup and hold, not compared")
            if timed != len(model):
                reasons.append(f"{mode} {corner}: {len(model) - timed} ports of the model not timed")

    text = lines + ["", f"gap = model slack - flat slack, tolerance {args.tolerance:g} ps", ""] + table
    text += ["", f"wall time {time.time() - started:.0f} s"]
    text.append("FAIL: " + "; ".join(reasons[:5]) + (f" (and {len(reasons) - 5} more)" if len(reasons) > 5 else "")
                if reasons else "PASS")
    with open(args.result, "w") as handle:
        handle.write("\n".join(text) + "\n")
    print("\n".join(text))
    return 1 if reasons else 0


if __name__ == "__main__":
    sys.exit(main())
