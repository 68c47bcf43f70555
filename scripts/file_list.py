#!/usr/bin/env python3
"""Simulator file list of a design file: a +incdir+ line for each of its
include folders, then its RTL files. A missing key or file fails."""

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design file (designs/NAME.json)")
    parser.add_argument("--rtl-dir", default="rtl",
                        help="folder that takes the place of rtl/ in every path")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    def place(path):
        if path == "rtl" or path.startswith("rtl/"):
            return args.rtl_dir + path[3:]
        return path

    lines = ["+incdir+" + place(folder) for folder in design["inc"]]
    lines += [place(path) for path in design["files"]]
    missing = [line.replace("+incdir+", "") for line in lines
               if not os.path.exists(line.replace("+incdir+", ""))]
    if missing:
        sys.exit("file_list: missing " + " ".join(missing))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
