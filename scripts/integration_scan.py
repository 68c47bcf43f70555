#!/usr/bin/env python3
"""Chain lengths, balance and the registers left off the chains, from the chain files and final netlists."""

import argparse
import fnmatch
import gzip
import re
import sys


def read_chains(path):
    chains = {}
    flops = set()
    lockups = set()
    with open(path) as chain_file:
        for line in chain_file:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                if "length" not in words or not words[words.index("length") + 1].isdigit():
                    sys.exit("no length in %s: %s" % (path, line.strip()))
                chains[int(words[1])] = int(words[words.index("length") + 1])
                for key in ("lockup", "lockups"):
                    if key in words:
                        at = words.index(key) + 1
                        while at < len(words) and words[at] != "length":
                            lockups.add(words[at])
                            at += 1
            elif words[0].isdigit():
                flops.add(words[1])
    if not chains:
        sys.exit("no chain in %s" % path)
    return chains, flops, lockups


def sequential_cells(libraries):
    """Cell names of the libraries with a flop, latch or clock gate, and the kind."""
    kinds = {}
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            text = library.read()
        starts = [(m.start(), m.group(1)) for m in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text)]
        for index, (start, name) in enumerate(starts):
            body = text[start:starts[index + 1][0] if index + 1 < len(starts) else len(text)]
            if "clock_gating_integrated_cell" in body:
                kinds[name] = "clock gate"
            elif re.search(r"\bff\s*\(", body):
                kinds[name] = "flop"
            elif re.search(r"\blatch\s*\(", body):
                kinds[name] = "latch"
    return kinds


def instances(netlist, kinds):
    found = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w\[\]$.]+)\s*\(")
    with open(netlist) as text:
        for line in text:
            match = pattern.match(line)
            if match and match.group(1) in kinds:
                found.append((match.group(1), match.group(2).lstrip("\\")))
    return found


def spread(lengths):
    return 100.0 * (max(lengths) - min(lengths)) / min(lengths)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-chains", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--block-chains", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--libs", required=True, help="Liberty files, space separated")
    parser.add_argument("--scan-flops", required=True, help="name pattern of the scan flops")
    parser.add_argument("--balance", type=float, required=True, help="allowed spread of chain lengths, percent")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    lines = []
    failed = []
    kinds = sequential_cells(args.libs.split())
    if not kinds:
        sys.exit("no sequential cell in the libraries")

    # Chain lengths and balance, as longest over shortest less one
    levels = {}
    for level, path in (("tile", args.tile_chains), ("top", args.top_chains), ("block", args.block_chains)):
        chains, flops, lockups = read_chains(path)
        levels[level] = (flops, lockups)
        lengths = [chains[index] for index in sorted(chains)]
        lines.append("%s chains %d lengths %s spread %.1f%% limit %.0f%%" % (
            level, len(lengths), " ".join(map(str, lengths)), spread(lengths), args.balance))
        if spread(lengths) > args.balance:
            failed.append("%s chains out of balance" % level)

    # Registers of the final netlists, on chains or not
    tiles = 0
    with open(args.top_netlist) as text:
        tiles = len(re.findall(r"^\s*mxu_tile\s", text.read(), re.MULTILINE))
    if tiles == 0:
        sys.exit("no tile in the top's netlist")
    lines.append("tiles %d" % tiles)
    totals = {"scan": 0, "all": 0, "flops": 0}
    for level, netlist, copies in (("tile", args.tile_netlist, tiles), ("top", args.top_netlist, 1)):
        flops, lockups = levels[level]
        found = instances(netlist, kinds)
        if not found:
            sys.exit("no register in %s" % netlist)
        scan = [name for cell, name in found if fnmatch.fnmatch(cell, args.scan_flops)]
        off_chain = sorted(set(scan) - flops)
        if off_chain:
            failed.append("%d scan flops of the %s on no chain, %s" % (len(off_chain), level, off_chain[0]))
        flop_count = sum(1 for cell, name in found if kinds[cell] == "flop")
        lines.append("%s registers %d, flops %d, scan flops %d, on chains %d" % (
            level, len(found), flop_count, len(scan), len(set(scan) & flops)))
        totals["scan"] += copies * len(set(scan) & flops)
        totals["all"] += copies * len(found)
        totals["flops"] += copies * flop_count

        # Every other register, with its reason
        groups = {}
        for cell, name in found:
            if fnmatch.fnmatch(cell, args.scan_flops):
                continue
            if name in lockups:
                reason = "lockup latch"
            elif kinds[cell] == "clock gate":
                reason = "clock gate"
            else:
                failed.append("%s %s of the %s has no known reason to be off the chains" % (cell, name, level))
                continue
            groups.setdefault((reason, cell), []).append(name)
        for (reason, cell), names in sorted(groups.items()):
            lines.append("%s off chains: %s %s %d: %s" % (level, reason, cell, len(names), " ".join(sorted(names))))

    lines.append("block scan flops %d of %d flops, %d of %d registers with latches and clock gates (%.2f%%)" % (
        totals["scan"], totals["flops"], totals["scan"], totals["all"], 100.0 * totals["scan"] / totals["all"]))

    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        sys.exit("; ".join(failed))


if __name__ == "__main__":
    main()
