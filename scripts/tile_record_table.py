#!/usr/bin/env python3
"""Tile-position record: the worst paths of the record check with the routed length of each path."""

import argparse
import csv
import sys
from collections import defaultdict

KINDS = ("crossbar", "reduction")
FIELDS = ("setup_ss_ps", "startpoint", "endpoint", "path_length_um", "net_length_um",
          "hold_ff_ps", "hold_startpoint", "hold_endpoint")

# A pin of the wire graph may lie this far (um) from the nearest wire point
# at most, which covers the end of a wire on a pin's edge.
GAP_LIMIT = 0.5


def read_lengths(path):
    with open(path) as file:
        return list(csv.DictReader(file, delimiter="\t"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", required=True, help="CSV of the record check")
    parser.add_argument("--top", required=True, help="wire lengths in the top's database")
    parser.add_argument("--block", required=True, help="wire lengths in the tile's database")
    parser.add_argument("--run", required=True, help="name of the run in runs/README.rst")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    failures = []
    path_length = defaultdict(float)
    net_length = defaultdict(float)
    boundary = {}
    for level, path in (("top", arguments.top), ("block", arguments.block)):
        for row in read_lengths(path):
            words = row["key"].split()
            path_key = tuple(words[:2])
            path_length[path_key] += float(row["path_um"])
            net_length[path_key] += float(row["net_um"])
            if float(row["gap_um"]) > GAP_LIMIT:
                failures.append(f"{row['key']}: pin {float(row['gap_um']):.3f} um from the wire of {row['net']}")
            # the two parts of a wire across a tile's edge must meet at one pin
            hop = " ".join(words[:3])
            if level == "top":
                for end in (row["driver"], row["load"]):
                    if end.startswith("u_tile_"):
                        boundary.setdefault(hop, []).append(end.split("/", 1)[1])
            elif len(words) == 4:
                boundary.setdefault(hop, []).append(row["load"] if words[3] == "out" else row["driver"])
    for hop, pins in boundary.items():
        if len(pins) != 2 or pins[0] != pins[1]:
            failures.append(f"{hop}: the parts across the tile's edge end at {' and '.join(pins)}")

    rows = defaultdict(dict)
    with open(arguments.record) as file:
        for row in csv.DictReader(file):
            key = (row["position"], row["path"])
            if key not in path_length:
                failures.append(f"{' '.join(key)}: no wires measured")
                continue
            rows[row["position"]][row["path"]] = {
                "setup_ss_ps": row["setup_slack_ss_ps"],
                "startpoint": row["startpoint"],
                "endpoint": row["endpoint"],
                "path_length_um": f"{path_length[key]:.1f}",
                "net_length_um": f"{net_length[key]:.1f}",
                "hold_ff_ps": row["hold_slack_ff_ps"],
                "hold_startpoint": row["hold_startpoint"],
                "hold_endpoint": row["hold_endpoint"],
            }
    for position, paths in rows.items():
        for kind in KINDS:
            if kind not in paths:
                failures.append(f"{position}: no {kind} path")
    if len(rows) != 16:
        failures.append(f"{len(rows)} tile positions, not 16")
    if failures:
        print("FAIL tile record table:\n  " + "\n  ".join(failures))
        return 1

    with open(arguments.output, "w", newline="") as file:
        file.write(f"# Tile-position record of run {arguments.run}, written by scripts/tile_record_table.py "
                   "(make tile-record) from scripts/tile_record.tcl and scripts/path_wires.tcl\n")
        file.write("# path_length_um is the routed wire from each driver to the next pin of the path; "
                   "net_length_um is the whole routed length of the same nets, every branch included\n")
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(["position"] + [f"{kind}_{field}" for kind in KINDS for field in FIELDS])
        for position in sorted(rows):
            writer.writerow([position] + [rows[position][kind][field] for kind in KINDS for field in FIELDS])

    for position in sorted(rows):
        figures = "  ".join(f"{kind} {rows[position][kind]['setup_ss_ps']:>6} ps "
                            f"{rows[position][kind]['path_length_um']:>6} um "
                            f"(nets {rows[position][kind]['net_length_um']} um)" for kind in KINDS)
        print(f"{position}  {figures}")
    print(f"tile record table: {len(rows)} positions written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
