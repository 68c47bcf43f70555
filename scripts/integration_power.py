#!/usr/bin/env python3
"""Power and static IR drop of the block from both levels' sign-off reports."""

import argparse
import json
import re
import sys
import tomllib


def figure(report, name):
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)):
        sys.exit("no figure %s in the sign-off report" % name)
    return float(value)


def ir_drop(log_path):
    text = open(log_path).read()
    found = re.search(r"Percentage drop\s*:\s*([0-9.]+)\s*%", text)
    worst = re.search(r"Worstcase IR drop\s*:\s*([0-9.eE+-]+)\s*V", text)
    if not found or not worst:
        sys.exit("no IR drop in %s" % log_path)
    return float(found.group(1)), 1000 * float(worst.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="sign-off output of the top")
    parser.add_argument("--tile", required=True, help="sign-off output of the tile")
    parser.add_argument("--config", required=True, help="sign-off configuration of the top")
    parser.add_argument("--limit", type=float, required=True, help="static drop limit per rail, percent")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    top = json.load(open(args.top + "/report.json"))
    tile = json.load(open(args.tile + "/report.json"))
    lines = []

    # Tiles counted in the top's power report
    tiles = 0
    with open(args.top + "/power/instances.tsv") as table:
        for row in table:
            if row.split("\t")[1:2] == ["mxu_tile"]:
                tiles += 1
    if tiles == 0:
        sys.exit("no tile in the top's power report")

    # The top's report counts each tile at the tile's own figure, as macro power.
    tile_power = figure(tile, "power_mw")
    macro_power = figure(top, "macro_power_mw")
    if abs(macro_power - tiles * tile_power) > 0.001 * macro_power:
        sys.exit("macro power %.3f mW is not %d tiles at %.3f mW" % (macro_power, tiles, tile_power))
    lines.append("tiles %d" % tiles)
    total = 0.0
    for kind in ("internal", "switching", "leakage"):
        own = figure(top, kind + "_power_mw")
        tiles_part = tiles * figure(tile, kind + "_power_mw")
        total += own + tiles_part
        lines.append("%s top %.3f mW tiles %.3f mW block %.3f mW" % (kind, own, tiles_part, own + tiles_part))
    block = figure(top, "power_mw")
    if abs(total - block) > 0.001 * block:
        sys.exit("internal, switching and leakage add to %.3f mW, not %.3f mW" % (total, block))
    lines.append("block %.2f mW, tiles %.2f mW (%.1f%%), tile %.3f mW" % (block, macro_power, 100 * macro_power / block, tile_power))
    lines.append("clock %.2f mW of the top's own cells" % figure(top, "clock_power_mw"))

    # Activity window
    # The clock's toggle rate over the whole workload gives two edges a cycle
    # only if the activity was counted over the whole run, reset included.
    workload = figure(top, "workload_ns")
    cycles = figure(top, "bench_cycles")
    activity = open(args.top + "/activity/activity.tcl").read()
    found = re.search(r'activity\(clk\)"\s*\{([0-9.eE+]+)\s', activity)
    if not found:
        sys.exit("no activity of clk in the top's annotation")
    counted_cycles = float(found.group(1)) * workload * 1e-9 / 2
    whole_run = abs(counted_cycles - cycles) <= 0.01 * cycles
    lines.append("workload %.2f ns, %d cycles, clk activity over %.0f cycles (%s)" % (
        workload, cycles, counted_cycles, "whole run" if whole_run else "part of the run"))
    lines.append("bench window %.1f to %.1f ns, %d MACs per cycle" % (
        figure(top, "bench_window_start_ns"), figure(top, "bench_window_end_ns"), figure(top, "bench_macs_per_cycle")))
    power_table = tomllib.load(open(args.config, "rb")).get("power", {})
    lines.append("power mode %s corner %s" % (power_table.get("mode", "default"), power_table.get("corner", "default")))

    # Static drop per rail, tile and top added
    failed = False
    for rail in ("VDD", "VSS"):
        tile_pct, tile_mv = ir_drop("%s/ir/%s.log" % (args.tile, rail))
        top_pct, top_mv = ir_drop("%s/ir/%s.log" % (args.top, rail))
        both = tile_pct + top_pct
        lines.append("ir %s tile %.2f%% (%.2f mV) top %.2f%% (%.2f mV) sum %.2f%% limit %.1f%%" % (
            rail, tile_pct, tile_mv, top_pct, top_mv, both, args.limit))
        failed |= both > args.limit

    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failed:
        sys.exit("static drop over the limit")


if __name__ == "__main__":
    main()
