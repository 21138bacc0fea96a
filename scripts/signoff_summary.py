#!/usr/bin/env python3
"""Summary of a make signoff run: each level's verdict, each project check result and each failed step."""

import argparse
import json
import sys
from pathlib import Path


def level_line(folder):
    report = folder / "report.json"
    if not report.exists():
        return f"{folder}: no sign-off result", False
    try:
        verdict = json.loads(report.read_text())["verdict"]
    except (ValueError, KeyError) as error:
        return f"{folder}: unreadable report ({error})", False
    return f"{folder}: SIGNOFF {verdict}", verdict == "PASS"


def result_line(path):
    if not path.exists():
        return f"{path}: missing", False
    lines = [line for line in path.read_text().splitlines() if line.strip()]
    if not lines:
        return f"{path}: empty", False
    last = lines[-1]
    status = path.with_suffix(".status")
    if status.exists():
        code = status.read_text().strip()
        if code == "0":
            return f"{path}: PASS ({last[:80]})", True
        return f"{path}: FAIL, exit status {code} ({last[:80]})", False
    if last == "PASS" or last.startswith("PASS:"):
        return f"{path}: {last}", True
    if last.startswith("FAIL"):
        return f"{path}: {last}", False
    return f"{path}: no verdict in its last line ({last[:80]})", False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--levels", nargs="+", type=Path, required=True, help="sign-off output folders")
    parser.add_argument("--checks", type=Path, required=True, help="folder of the project check results")
    parser.add_argument("--results", nargs="+", required=True, help="names of the expected results")
    parser.add_argument("--steps", type=Path, required=True, help="file with one line for each failed step")
    args = parser.parse_args()

    failures = []
    expected = {args.checks / f"{name}.txt" for name in args.results}
    for path in sorted(expected | set(args.checks.glob("*.txt"))):
        if path.name.startswith("case_"):
            continue
        line, passed = result_line(path)
        if path not in expected:
            line += " (not in the expected list)"
        print(line)
        if not passed:
            failures.append(line)
    for folder in args.levels:
        line, passed = level_line(folder)
        print(line)
        if not passed:
            failures.append(line)
    if args.steps.exists():
        for step in args.steps.read_text().splitlines():
            if step.strip():
                line = f"step failed: {step.strip()}"
                print(line)
                failures.append(line)

    if failures:
        print(f"make signoff: FAIL, {len(failures)} of its items failed or are missing")
        return 1
    print(f"make signoff: PASS, {len(expected)} project check results and {len(args.levels)} levels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
