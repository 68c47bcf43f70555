#!/usr/bin/env python3
"""Manifest of a release folder: view, level, corner, size and checksum of each file."""

import argparse
import csv
import hashlib
import os
import re
import sys

CORNERS = {"ss": "SS", "tt": "TT", "ff": "FF"}
MODES = ("func", "shift", "capture")


def describe(name, levels):
    """View, level, corner and mode of a file, from its name."""
    for level in sorted(levels, key=len, reverse=True):
        if not name.startswith(level):
            continue
        rest = name[len(level):]
        plain = {".gds": "gds", ".lef": "lef", ".v": "netlist", "_chains.txt": "chains",
                 "_block_chains.txt": "chains"}
        if rest in plain:
            return plain[rest], level, "", ""
        match = re.fullmatch(r"_(ss|tt|ff)\.(lib|spef)", rest)
        if match:
            view = "liberty" if match.group(2) == "lib" else "spef"
            return view, level, CORNERS[match.group(1)], ""
        match = re.fullmatch(r"_(\w+)\.sdc", rest)
        if match and match.group(1) in MODES:
            return "sdc", level, "", match.group(1)
    raise ValueError(f"{name} is no view of {' or '.join(levels)}")


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    rows = []
    try:
        for path in arguments.files:
            view, level, corner, mode = describe(os.path.basename(path), arguments.levels)
            size = os.path.getsize(path)
            if size == 0:
                raise ValueError(f"{path} is empty")
            rows.append([os.path.basename(path), view, level, corner, mode, size, checksum(path)])
    except (OSError, ValueError) as error:
        print(f"manifest: {error}")
        return 1

    with open(arguments.output, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["file", "view", "level", "corner", "mode", "bytes", "sha256"])
        writer.writerows(sorted(rows, key=lambda row: (row[2], row[1], row[3], row[4])))
    print(f"manifest: {len(rows)} files of {' and '.join(arguments.levels)} in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
