#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent


def read_file_list(path):
    files = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line and not line.startswith("#"):
            files.append(line)
    return files


def remove_ports(text, top, ports):
    """Take output ports off the netlist's top module; their nets stay as wires."""
    start = text.index(f"module {top}")
    end = text.index("endmodule", start)
    module = text[start:end]
    open_at = module.index("(")
    close_at = module.index(");", open_at)
    names = [name.strip() for name in module[open_at + 1:close_at].split(",")]
    names = [name for name in names if name.lstrip("\\") not in ports]
    module = module[:open_at + 1] + ",\n    ".join(names) + module[close_at:]
    for port in ports:
        module = re.sub(r"\boutput\s*(\[[^\]]*\])?\s*\\?%s\s*;" % re.escape(port),
                        lambda match: f"wire {match.group(1) or ''} {port};", module, count=1)
    return text[:start] + module + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--files", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--parameters", default="")
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--constants", default="")
    parser.add_argument("--remove-ports", default="")
    parser.add_argument("--stages", required=True)
    parser.add_argument("--threads", default="8")
    parser.add_argument("--wall", default="1800")
    args = parser.parse_args()

    # eqcheck refuses a path through a symbolic link and inputs in its own folder
    work = Path(os.path.realpath(args.work))
    inputs = work / "in"
    if work.exists():
        shutil.rmtree(work)
    inputs.mkdir(parents=True)
    libs = args.libs.split()
    removed = args.remove_ports.split()

    reference = ["gatesyn", "ref", "--top", args.top, "-o", str(inputs / "ref.v"),
                 "--findings", str(inputs / "ref.findings"), "--threads", args.threads]
    for lib in libs:
        reference += ["--lib", lib]
    for port in removed:
        reference += ["--remove-port", port]
    for parameter in args.parameters.split():
        reference += ["-G", parameter]
    reference += read_file_list(args.files)
    result = subprocess.run(reference, capture_output=True, text=True)
    (work / "ref.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.exit(f"equivalence: the reference was not written, see {work / 'ref.log'}")

    netlist = Path(args.netlist).read_text()
    (inputs / "net.v").write_text(remove_ports(netlist, args.top, removed))
    shutil.copytree(os.path.realpath(args.stages), inputs / "stages")

    findings = (inputs / "ref.findings").read_text() if (inputs / "ref.findings").exists() else ""
    loose = any(line.split()[0] in ("x", "undriven", "full_case", "parallel_case")
                for line in findings.splitlines() if line.strip())
    constants = ", ".join(f"{name}: {value}" for name, value in
                          (item.split("=") for item in args.constants.split()))
    job = (HERE / "job.yaml.in").read_text()
    for key, value in {
        "@TOP@": args.top,
        "@LIBS@": "[" + ", ".join(f"'{lib}'" for lib in libs) + "]",
        "@GOLDEN_X@": "dont_care" if loose else "free",
        "@CLOCKS@": "[" + ", ".join(f"'{clock}'" for clock in args.clocks.split()) + "]",
        "@CONSTANTS@": "{" + constants + "}",
        "@THREADS@": args.threads,
        "@WALL@": args.wall,
    }.items():
        job = job.replace(key, value)
    (work / "job.yaml").write_text(job)

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work, capture_output=True, text=True)
    (work / "eqcheck.log").write_text(result.stdout + result.stderr)
    tail = (result.stdout + result.stderr).strip().splitlines()[-5:]
    print("\n".join(tail))
    if result.returncode != 0:
        sys.exit(f"equivalence: eqcheck exit {result.returncode}, see {work / 'eqcheck.log'}")


if __name__ == "__main__":
    main()
