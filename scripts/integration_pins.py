#!/usr/bin/env python3
"""Pin groups by edge, obstructions, supply straps and feed pads of the top's abstract."""

import argparse
import re
import sys
import tomllib

# port groups, first match wins
GROUPS = [
    ("clocks", r"clk|ring_clk"),
    ("resets", r"rst_n|ring_rst_n"),
    ("token port A", r"tok_a_\w+"),
    ("token port B", r"tok_b_\w+"),
    ("weight port", r"wt_\w+"),
    ("results", r"res_\w+"),
    ("ring", r"ring_(in|out)_\w+"),
    ("test", r"test_mode|scan_en|scan_in|scan_out"),
]


def blocks(text, keyword):
    """Name and body of every PIN or OBS block of a LEF macro."""
    if keyword == "PIN":
        return re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.MULTILINE | re.DOTALL)
    return re.findall(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, re.MULTILINE | re.DOTALL)


def shapes(body):
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            yield layer, tuple(float(value) for value in words[1:5])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration with the feed points")
    parser.add_argument("--pad-pitch", type=float, required=True, help="feed pad grid, um")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = open(args.lef).read()
    size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text)
    if not size:
        sys.exit("no SIZE in %s" % args.lef)
    width, height = float(size.group(1)), float(size.group(2))
    lines = ["die %.2f x %.2f um" % (width, height)]

    # Signal pins by edge and group
    table = {}
    supplies = {}
    for name, body in blocks(text, "PIN"):
        if re.search(r"USE (POWER|GROUND)", body):
            supplies[name] = list(shapes(body))
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        group = next((label for label, pattern in GROUPS if re.fullmatch(pattern, base)), None)
        if group is None:
            sys.exit("pin %s is in no group" % name)
        pin_shapes = list(shapes(body))
        if not pin_shapes:
            sys.exit("pin %s has no shape" % name)
        layer, (x0, y0, x1, y1) = pin_shapes[0]
        if y0 <= 0.001:
            edge, position = "south", (x0 + x1) / 2
        elif y1 >= height - 0.001:
            edge, position = "north", (x0 + x1) / 2
        elif x0 <= 0.001:
            edge, position = "west", (y0 + y1) / 2
        elif x1 >= width - 0.001:
            edge, position = "east", (y0 + y1) / 2
        else:
            sys.exit("pin %s is on no edge" % name)
        entry = table.setdefault((edge, group), {"layers": set(), "positions": [], "ports": set()})
        entry["layers"].add(layer)
        entry["positions"].append(position)
        entry["ports"].add(base)
    for (edge, group), entry in sorted(table.items()):
        lines.append("pins %s %s: %d pins on %s from %.2f to %.2f um (%s)" % (
            edge, group, len(entry["positions"]), " ".join(sorted(entry["layers"])),
            min(entry["positions"]), max(entry["positions"]), " ".join(sorted(entry["ports"]))))

    # Obstructions, as the share of the die that each metal layer covers
    covered = {}
    for body in blocks(text, "OBS"):
        for layer, (x0, y0, x1, y1) in shapes(body):
            if layer.startswith("M"):
                covered[layer] = covered.get(layer, 0.0) + (x1 - x0) * (y1 - y0)
    if not covered:
        sys.exit("no obstruction in %s" % args.lef)
    lines.append("obstructions " + " ".join("%s %.0f%%" % (layer, 100 * area / (width * height))
                                            for layer, area in sorted(covered.items(), key=lambda item: int(item[0][1:]))))

    # Supply straps, the full-height shapes of each supply pin
    for net, net_shapes in sorted(supplies.items()):
        straps = sorted({(layer, x0, x1) for layer, (x0, y0, x1, y1) in net_shapes if y1 - y0 > 0.9 * height})
        if not straps:
            sys.exit("no strap of %s" % net)
        pitch = straps[1][1] - straps[0][1] if len(straps) > 1 else 0
        lines.append("supply %s: %d straps on %s, %.2f um wide, pitch %.2f um" % (
            net, len(straps), " ".join(sorted({layer for layer, x0, x1 in straps})), straps[0][2] - straps[0][1], pitch))

    # Feed pads: the feed points of each net, by pad on a grid centred on the die
    sources = tomllib.load(open(args.config, "rb")).get("power", {}).get("sources", {})
    if not sources:
        sys.exit("no feed points in %s" % args.config)
    for net, points in sorted(sources.items()):
        pads = {(round((x - width / 2) / args.pad_pitch), round((y - height / 2) / args.pad_pitch)) for layer, x, y in points}
        layers = sorted({layer for layer, x, y in points})
        lines.append("feed %s: %d points on %s in %d pads" % (net, len(points), " ".join(layers), len(pads)))

    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
