#!/usr/bin/env python3
"""Outline and pins of a LEF abstract against a reference abstract of the same block."""

import argparse
import re
import sys


def read_abstract(path, first_only=False):
    """SIZE and, for each pin, its direction and the layers and rectangles of its ports.
    With first_only, only the first rectangle of each port: the pin itself, ahead of the
    wires within the edge band that the abstract writer adds to it."""
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as lef:
        for raw in lef:
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.replace(";", " ").split()
            if words[0] == "SIZE" and pin is None:
                size = (words[1], words[3])
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "shapes": []}
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
                first = True
            elif pin is not None and words[0] == "RECT" and (first or not first_only):
                pins[pin]["shapes"].append((layer, tuple(float(word) for word in words[1:5])))
                first = False
            elif words[0] == "OBS":
                break
    if size is None or not pins:
        sys.exit(f"{path}: no SIZE or no PIN found")
    return size, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference")
    parser.add_argument("abstract")
    parser.add_argument("--pin-shapes", choices=["all", "first"], default="all",
                        help="compare every rectangle of a port, or only its first, the pin itself")
    args = parser.parse_args()

    first_only = args.pin_shapes == "first"
    reference_size, reference_pins = read_abstract(args.reference, first_only)
    size, pins = read_abstract(args.abstract, first_only)
    faults = []
    if size != reference_size:
        faults.append(f"outline {size[0]} x {size[1]}, reference {reference_size[0]} x {reference_size[1]}")
    for name in sorted(set(reference_pins) | set(pins)):
        if name not in pins:
            faults.append(f"pin {name} missing")
        elif name not in reference_pins:
            faults.append(f"pin {name} not in the reference")
        elif pins[name]["direction"] != reference_pins[name]["direction"]:
            faults.append(f"pin {name} direction {pins[name]['direction']}")
        else:
            own = set(pins[name]["shapes"])
            wanted = set(reference_pins[name]["shapes"])
            if own != wanted:
                faults.append(f"pin {name} shapes differ ({len(own - wanted)} added, {len(wanted - own)} lost)")
    if faults:
        for fault in faults[:20]:
            print(f"  {fault}")
        print(f"FAIL lef pins: {args.abstract} against {args.reference}, {len(faults)} differences")
        return 1
    print(f"PASS lef pins: {args.abstract} has the outline and the {len(pins)} pins of {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
