#!/usr/bin/env python3
import argparse
import concurrent.futures
import filecmp
import glob
import gzip
import hashlib
import os
import shutil
import subprocess
import sys
import time

MODES = ["rate_a", "rate_b", "scan_shift"]
CORNERS = {"slow": "SS", "fast": "FF"}
PORT_SKEW_PS = 100.0
FABRIC_SKEW_PS = 80.0
FABRIC_INSERTION_PS = 350.0
TOP_STAGES = ["route", "repair", "cts", "scan_stitch", "place"]
PHYSICAL_CELLS = "TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L"
OPEN_GATE_CONDITION = 'when : "(ENA) + (!ENA * SE)";'
JOIN_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_spef.py")


class InputError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise InputError(f"missing {path}")
    return path


def digest(path):
    sha = hashlib.sha1()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:12]


def written(path):
    return time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))


def signoff_parasitics(build, design, layout_def, corner):
    """Sign-off's extracted parasitics of a corner, where its layout is the same DEF."""
    found = []
    for folder in glob.glob(os.path.join(build, "signoff", design + "*")):
        spef = os.path.join(folder, "parasitics", CORNERS[corner] + ".spef")
        copy = os.path.join(folder, "layout", "final.def")
        if os.path.isfile(spef) and os.path.isfile(copy) and filecmp.cmp(copy, layout_def, shallow=False):
            found.append(spef)
    return max(found, key=os.path.getmtime) if found else None


def partition_inputs(build, corners):
    root = os.path.join(build, "lrx_port")
    layout_def = need(os.path.join(root, "final.def"))
    inputs = {"netlist": need(os.path.join(root, "final.v")),
              "lef": need(os.path.join(root, "views", "lrx_port.lef")),
              "view": need(os.path.join(root, "views", "lrx_port_slow.lib")),
              "spef": {}}
    for corner in corners:
        spef = signoff_parasitics(build, "lrx_port", layout_def, corner)
        inputs["spef"][corner] = spef or need(os.path.join(root, "final.spef"))
    return inputs


def top_inputs(build, corners):
    """The top's final files where they exist, else its latest layout database."""
    root = os.path.join(build, "alewife_lrx")
    final_def = os.path.join(root, "final.def")
    final_netlist = os.path.join(root, "final.v")
    if os.path.isfile(final_def) and os.path.isfile(final_netlist):
        # The layout writes the DEF, the netlist and then its parasitics. Parasitics
        # older than the netlist are from an earlier run and are not used.
        if os.path.getmtime(final_netlist) < os.path.getmtime(final_def):
            raise InputError(f"{final_netlist} is older than {final_def}")
        final_spef = os.path.join(root, "final.spef")
        if os.path.isfile(final_spef) and os.path.getmtime(final_spef) < os.path.getmtime(final_netlist):
            final_spef = None
        inputs = {"stage": "final", "def": final_def, "netlist": final_netlist, "spef": {}}
        for corner in corners:
            spef = signoff_parasitics(build, "alewife_lrx", final_def, corner)
            if spef is None and final_spef and os.path.isfile(final_spef):
                spef = final_spef
            if spef is None:
                return {"stage": "final", "def": final_def, "routed": True}
            inputs["spef"][corner] = spef
        return inputs
    stages = [(stage, os.path.join(root, stage + ".def")) for stage in TOP_STAGES]
    stages = [(stage, path) for stage, path in stages if os.path.isfile(path)]
    if not stages:
        raise InputError(f"no layout database of the top in {root}")
    stage, path = max(stages, key=lambda item: os.path.getmtime(item[1]))
    return {"stage": stage, "def": path, "routed": stage == "route"}


def run(command, env, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return f"timed out after {timeout} s"
    return None if result.returncode == 0 else f"exit code {result.returncode}"


def prepare_top(args, top, partition, env):
    """Netlist and parasitics of the top from a copy of a DEF, kept while the DEF and
    the constraints are unchanged."""
    layout = os.path.join(args.work, args.prefix + "_top.def")
    when = written(top["def"])
    shutil.copyfile(top["def"], layout)
    layout_digest = digest(layout)
    key = hashlib.sha1(f"{layout_digest} {digest(args.sdc)} {top['routed']}".encode()).hexdigest()[:12]
    work = os.path.join(args.work, "top_" + key)
    netlist, spef = os.path.join(work, "top.v"), os.path.join(work, "top.spef")
    if not (os.path.isfile(netlist) and os.path.isfile(spef)):
        os.makedirs(work, exist_ok=True)
        session = dict(env, FLAT_STEP="prepare", FLAT_WORK=work, FLAT_TOP_DEF=layout,
                       FLAT_ROUTED="1" if top["routed"] else "0", FLAT_SDC=args.sdc,
                       FLAT_PARTITION_LEF=partition["lef"], FLAT_PARTITION_VIEW=partition["view"],
                       FLAT_LIBS=env["KIT_SLOW_LIBS"], FLAT_PHYSICAL_CELLS=PHYSICAL_CELLS)
        log = os.path.join(work, "prepare.log")
        failure = run([args.openroad, "-threads", str(args.jobs), "-no_splash", "-exit", args.script],
                      session, log, args.timeout)
        if failure:
            for path in (netlist, spef):
                if os.path.exists(path):
                    os.remove(path)
            raise InputError(f"preparing the top from {top['def']} failed ({failure}), see {log}")
    os.remove(layout)
    kind = "extracted" if top["routed"] else "estimated"
    return dict(top, netlist=netlist, spef={corner: spef for corner in args.corners},
                made=f"{top['def']} ({when}, sha1 {layout_digest}), parasitics {kind}")


def corner_libs(args, env, corner):
    """The kit's views of a corner. Sequential views are copied without the open-gate
    condition on the clock gates' GCLK arc: with it, OpenSTA passes no rising edge
    through a gate whose SE or ENA is held at 1, and scan shift loses its registers."""
    libs = []
    folder = os.path.join(args.work, "liberty")
    os.makedirs(folder, exist_ok=True)
    for lib in env[f"KIT_{corner.upper()}_LIBS"].split():
        need(lib)
        if "_SEQ_" not in os.path.basename(lib):
            libs.append(lib)
            continue
        copy = os.path.join(folder, os.path.basename(lib).removesuffix(".gz"))
        if not os.path.isfile(copy) or os.path.getmtime(copy) < os.path.getmtime(lib):
            opener = gzip.open if lib.endswith(".gz") else open
            with opener(lib, "rt") as source:
                lines = source.read().split("\n")
            kept, dropped, previous = [], 0, ""
            for line in lines:
                if line.strip() == OPEN_GATE_CONDITION and "combinational_fall" in previous:
                    dropped += 1
                    continue
                kept.append(line)
                if line.strip():
                    previous = line
            if dropped == 0:
                raise InputError(f"no clock gate condition found in {lib}")
            with open(copy + ".part", "w") as target:
                target.write("\n".join(kept))
            os.replace(copy + ".part", copy)
        libs.append(copy)
    return libs


def snapshot(args, top, partition):
    """Copies of the session inputs, so that a layout or sign-off run rewriting them
    meanwhile changes nothing. Returns lines naming each original and its copy's hash."""
    folder = os.path.join(args.work, args.prefix + "_inputs")
    os.makedirs(folder, exist_ok=True)
    copies, names, lines = {}, {}, []

    def take(path, name, label):
        if path not in copies:
            when = written(path)
            copies[path] = os.path.join(folder, name)
            shutil.copyfile(path, copies[path])
            names[path] = f"{path} ({when}, sha1 {digest(copies[path])})"
        lines.append(f"{label:<28} {names[path]}")
        return copies[path]

    if "made" in top:
        lines.append(f"{'top layout':<28} {top['made']}")
    top["netlist"] = take(top["netlist"], "top.v", f"top netlist ({top['stage']})")
    for corner in args.corners:
        top["spef"][corner] = take(top["spef"][corner], f"top_{corner}.spef", f"top parasitics, {corner}")
    partition["netlist"] = take(partition["netlist"], "partition.v", "partition netlist")
    for corner in args.corners:
        partition["spef"][corner] = take(partition["spef"][corner], f"partition_{corner}.spef",
                                         f"partition parasitics, {corner}")
    args.sdc = take(args.sdc, "alewife_lrx.sdc", "constraints")
    return lines


def join_parasitics(args, top, partition):
    """One SPEF of the whole design for each corner, joined from the two levels' copies,
    and the table of nets at the partition pins that the session checks it against.
    Both are kept while the two inputs are unchanged. With --flat-spef only the table
    is made, and the given file is timed."""
    joined, lines, used = {}, [], set()
    for corner in args.corners:
        key = hashlib.sha1(f"{digest(top['spef'][corner])} {digest(partition['spef'][corner])}".encode()).hexdigest()[:12]
        work = os.path.join(args.work, "joined_" + key)
        used.add(work)
        spef, table, log = (os.path.join(work, name) for name in ("flat.spef", "boundary.txt", "join.log"))
        command = [sys.executable, JOIN_SCRIPT, "--top", top["spef"][corner],
                   "--partition", partition["spef"][corner], "--boundary", table]
        if args.flat_spef:
            spef = need(os.path.abspath(args.flat_spef))
        else:
            command += ["--out", spef]
        if not all(os.path.isfile(path) for path in (spef, table, log)):
            os.makedirs(work, exist_ok=True)
            failure = run(command, dict(os.environ), log, args.timeout)
            if failure:
                raise InputError(f"joining the parasitics of the {corner} corner failed ({failure}), see {log}")
        joined[corner] = {"spef": spef, "boundary": table}
        if args.flat_spef:
            lines.append(f"{'flat parasitics, ' + corner:<28} {spef} (given)")
            lines.append(f"{'boundary table, ' + corner:<28} {table}")
        else:
            lines.append(f"{'flat parasitics, ' + corner:<28} {spef} (joined by flat_spef.py)")
            with open(log) as handle:
                lines += [f"{'':<28} {line.strip()}" for line in handle if line.strip()]
    if not args.flat_spef:
        for folder in glob.glob(os.path.join(args.work, "joined_*")):
            if folder not in used:
                shutil.rmtree(folder)
    return joined, lines


def read_facts(path):
    facts = []
    if os.path.isfile(path):
        with open(path) as handle:
            facts = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    return facts


def judge(facts, failure, log):
    """The reasons to fail a session, empty if it passes. A session that could not
    be trusted gets one reason and no figures."""
    names = [fact[0] for fact in facts]
    values = {fact[0]: fact[1:] for fact in facts}
    if "sdc_error" in values:
        return [f"constraints stopped at {values['sdc_error'][0]}"]
    if failure or "end" not in names:
        return [f"timing session ended early ({failure or 'no end of report'}), see {log}"]
    if int(values["partitions"][0]) != 8:
        return [f"{values['partitions'][0]} partitions linked to the netlist, not 8"]
    parasitics = []
    if int(values["unannotated_loaded"][0]):
        parasitics.append(f"{values['unannotated_loaded'][0]} loaded nets without parasitics")
    if int(values["partially_annotated"][0]):
        parasitics.append(f"{values['partially_annotated'][0]} drivers with loads outside their parasitics")
    if int(values["boundary_one_level"][0]):
        first = next(fact for fact in facts if fact[0] == "one_level")
        parasitics.append(f"{values['boundary_one_level'][0]} of {values['boundary_nets'][0]} nets at partition pins "
                          f"without both levels' parasitics, first {first[1]} at {first[2]} fF "
                          f"against {first[3]} + {first[4]} fF")
    if int(values["boundary_unlisted"][0]):
        parasitics.append(f"{values['boundary_unlisted'][0]} partition pins on nets missing from the boundary table")
    if parasitics:
        return parasitics
    if int(values["sdc_warnings"][0]):
        first = next(fact for fact in facts if fact[0] == "sdc_warning")
        return [f"{values['sdc_warnings'][0]} warnings while reading the constraints, first: {first[1]}"]
    if int(values["unclocked"][0]):
        return [f"{values['unclocked'][0]} registers without a clock"]
    idle = [fact for fact in facts if fact[0] == "idle_registers" and int(fact[2])]
    if idle:
        return [f"{idle[0][1]} reaches {idle[0][2]} registers behind its closed clock mux"]
    missing = [fact for fact in facts if fact[0] == "missing_sinks"]
    if missing:
        return [f"no {missing[0][2]} sinks of {missing[0][1]} found"]

    reasons = []
    check, worst, total, count = values["total"]
    if worst and float(worst) < 0:
        groups = [fact for fact in facts if fact[0] == "group" and float(fact[3]) < 0]
        group = min(groups, key=lambda fact: float(fact[3]))[2]
        reasons.append(f"{check} WNS {float(worst):.1f} ps in {group}, TNS {float(total):.1f} ps over {count} endpoints")
    skews = [fact for fact in facts if fact[0] == "port_skew"]
    worst_port = max(skews, key=lambda fact: float(fact[2]), default=None)
    if worst_port and float(worst_port[2]) > PORT_SKEW_PS:
        reasons.append(f"{worst_port[1]} skew {worst_port[2]} ps between the partition and its write stage and SRAMs, "
                       f"target {PORT_SKEW_PS:.0f} ps")
    if "fclk_skew" in values and float(values["fclk_skew"][0]) > FABRIC_SKEW_PS:
        reasons.append(f"fclk skew {values['fclk_skew'][0]} ps, target {FABRIC_SKEW_PS:.0f} ps")
    if "fclk_insertion" in values and float(values["fclk_insertion"][0]) > FABRIC_INSERTION_PS:
        reasons.append(f"fclk insertion {values['fclk_insertion'][0]} ps, target {FABRIC_INSERTION_PS:.0f} ps")
    return reasons


def session(args, env, sources, mode, corner, top, partition, libs, joined):
    name = f"{args.prefix}_{mode}_{corner}"
    facts_file = os.path.join(args.work, name + ".facts")
    report_file = os.path.join(args.work, name + ".report")
    log = os.path.join(args.work, name + ".log")
    for path in (facts_file, report_file):
        if os.path.exists(path):
            os.remove(path)
    started = time.time()
    failure = run([args.sta, "-no_splash", "-no_init", "-exit", args.script],
                  dict(env, FLAT_STEP="time", FLAT_WORK=args.work, FLAT_MODE=mode, FLAT_CORNER=corner,
                       FLAT_LIBS=" ".join(libs), FLAT_SDC=args.sdc, FLAT_TOP_NETLIST=top["netlist"],
                       FLAT_PARTITION_NETLIST=partition["netlist"], FLAT_SPEF=joined[corner]["spef"],
                       FLAT_BOUNDARY=joined[corner]["boundary"], FLAT_FACTS=facts_file, FLAT_REPORT=report_file),
                  log, args.timeout)
    facts = read_facts(facts_file)
    reasons = judge(facts, failure, log)
    text = open(report_file).read() if os.path.isfile(report_file) else ""
    with open(os.path.join(args.out, name + ".txt"), "w") as handle:
        handle.write("\n".join(sources) + "\n\n")
        handle.write(text.rstrip("\n") + "\n\n" if text else "")
        handle.write(f"wall time {time.time() - started:.0f} s\n")
        handle.write("FAIL: " + "; ".join(reasons) + "\n" if reasons else "PASS\n")
    return mode, corner, facts, reasons, time.time() - started


def summary_row(mode, corner, facts, reasons, seconds):
    values = {fact[0]: fact[1:] for fact in facts}
    check, worst, total, count = values.get("total", ["-", "-", "-", "-"])
    skews = [float(fact[2]) for fact in facts if fact[0] == "port_skew"]
    port = f"{max(skews):.1f}" if skews else "-"
    fabric = "/".join(values.get(key, ["-"])[0] for key in ("fclk_skew", "fclk_insertion"))
    verdict = "FAIL" if reasons else "PASS"
    return f"{mode:<11} {corner:<5} {check:<6} {worst or '-':>9} {total:>11} {count:>6} {port:>10} {fabric:>13} {seconds:>6.0f}  {verdict}"


def main():
    parser = argparse.ArgumentParser(description="Flat timing of alewife_lrx with the partition's netlist in every u_portK.")
    parser.add_argument("--build", default="build")
    parser.add_argument("--sdc", default="constraints/alewife_lrx.sdc")
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--out", default="build/checks")
    parser.add_argument("--work", default="build/checks/flat_timing")
    parser.add_argument("--prefix", default="flat_timing")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--script", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "flat_timing.tcl"))
    parser.add_argument("--flat-spef", help="time with this SPEF of the whole design in place of the two levels joined")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    os.makedirs(args.work, exist_ok=True)
    summary = os.path.join(args.out, args.prefix + "_summary.txt")
    env = dict(os.environ)
    started = time.time()

    try:
        need(args.sdc)
        for key in ("KIT_TECH_LEF", "KIT_CELL_LEFS", "KIT_SRAM_LEF", "KIT_RC_TCL", "KIT_RCX_RULES",
                    "KIT_SLOW_LIBS", "KIT_FAST_LIBS"):
            if not env.get(key):
                raise InputError(f"{key} is not set")
        partition = partition_inputs(args.build, args.corners)
        top = top_inputs(args.build, args.corners)
        if "netlist" not in top:
            top = prepare_top(args, top, partition, env)
        libs = {corner: corner_libs(args, env, corner) for corner in args.corners}
        sources = snapshot(args, top, partition)
        joined, lines = join_parasitics(args, top, partition)
        sources += lines
    except (InputError, OSError) as error:
        with open(summary, "w") as handle:
            handle.write(f"FAIL: {error}\n")
        print(f"FAIL: {error}")
        return 1

    jobs = [(mode, corner) for corner in args.corners for mode in args.modes]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: session(args, env, sources, *job, top, partition, libs[job[1]], joined), jobs))

    shutil.rmtree(os.path.join(args.work, args.prefix + "_inputs"))

    rows = [f"{'mode':<11} {'corner':<5} {'check':<6} {'WNS (ps)':>9} {'TNS (ps)':>11} {'ends':>6} {'port skew':>10} {'fclk sk/ins':>13} {'time':>6}"]
    rows += [summary_row(*result) for result in results]
    failed = [f"{mode} {corner}: {'; '.join(reasons)}" for mode, corner, facts, reasons, seconds in results if reasons]
    verdict = "PASS" if not failed else f"FAIL: {failed[0]}" + (f" (and {len(failed) - 1} more)" if len(failed) > 1 else "")
    text = "\n".join(sources + [""] + rows + ["", f"wall time {time.time() - started:.0f} s", verdict]) + "\n"
    with open(summary, "w") as handle:
        handle.write(text)
    print(text)
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
