#!/usr/bin/env python3

import argparse
import hashlib
import os
import sys


def file_list_entries(path):
    entries = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if not line or line.startswith("#") or line.startswith("+") or line.startswith("-"):
                continue
            entries.append(line)
    return entries


def settings_sections(path, names):
    """The lines of the named sections of a settings file. A section starts at a
    comment line that follows a blank line, and its first word is its name."""
    chosen = []
    current = None
    previous_blank = True
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if previous_blank and stripped.startswith("#"):
                words = stripped.lstrip("#").split()
                current = words[0].rstrip(",") if words else None
            if current in names:
                chosen.append(line)
            previous_blank = not stripped
    return "".join(chosen)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*")
    parser.add_argument("--text", action="append", default=[],
                        help="settings that are hashed with the files")
    parser.add_argument("--file-list", action="append", default=[],
                        help="a source list whose files are hashed too")
    parser.add_argument("--sections", action="append", default=[],
                        help="FILE:NAME,NAME hashes only these sections of a settings file")
    args = parser.parse_intermixed_args()

    digest = hashlib.sha256()
    for text in args.text:
        digest.update(b"text\0" + text.encode() + b"\0")

    for item in args.sections:
        path, names = item.split(":", 1)
        text = settings_sections(path, names.split(","))
        digest.update(b"sections\0" + item.encode() + b"\0" + text.encode())

    paths = list(args.inputs)
    for file_list in args.file_list:
        paths.append(file_list)
        paths.extend(file_list_entries(file_list))

    for path in paths:
        if not os.path.isfile(path):
            sys.exit(f"stamp: input {path} is missing")
        digest.update(b"file\0" + path.encode() + b"\0")
        with open(path, "rb") as handle:
            digest.update(hashlib.sha256(handle.read()).digest())

    # The stamp is written only when the hash changes, and make takes its date: a
    # stage is redone after a change of content, never after a bare touch.
    value = digest.hexdigest() + "\n"
    old = None
    if os.path.exists(args.stamp):
        with open(args.stamp) as handle:
            old = handle.read()
    if old != value:
        os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
        with open(args.stamp, "w") as handle:
            handle.write(value)
        print(f"stamp: {args.stamp} changed")


if __name__ == "__main__":
    main()
