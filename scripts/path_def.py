#!/usr/bin/env python3
"""Copy of a DEF whose NETS section keeps only the top-level nets of one path of the tile-position record."""

import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the top")
    parser.add_argument("--wires", required=True, help="wire lengths of the top from make tile-record")
    parser.add_argument("--path", required=True, help="position and kind, such as 'r3_c1 crossbar'")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.wires) as file:
        nets = {row["net"].replace("\\", "") for row in csv.DictReader(file, delimiter="\t")
                if " ".join(row["key"].split()[:2]) == arguments.path}
    if not nets:
        print(f"path def: no wires of '{arguments.path}' in {arguments.wires}")
        return 1

    kept = []
    statement = []
    inside = False
    with open(arguments.def_file) as source, open(arguments.output, "w") as output:
        for line in source:
            if not inside:
                if line.startswith("NETS "):
                    inside = True
                    continue
                output.write(line)
                continue
            if line.startswith("END NETS"):
                output.write(f"NETS {len(kept)} ;\n")
                output.writelines(line for statement in kept for line in statement)
                output.write(line)
                inside = False
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                words = statement[0].split()
                if len(words) > 1 and words[1].replace("\\", "") in nets:
                    kept.append(statement)
                statement = []
    if len(kept) != len(nets):
        print(f"path def: {len(kept)} of the {len(nets)} nets of '{arguments.path}' found")
        return 1
    print(f"path def: {len(kept)} nets of '{arguments.path}' kept in {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
