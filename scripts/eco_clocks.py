#!/usr/bin/env python3
"""Clock leaves of the registers that an ECO added, against the same leaves before it."""

import argparse
import sys

COLUMNS = ["register", "leaf", "ports", "gates", "ss_early", "ss_late", "ff_early", "ff_late", "tt_slew"]
TIMES = COLUMNS[4:]


class Unread(Exception):
    pass


def read_table(path):
    registers = {}
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or lines[0] != "# " + "\t".join(COLUMNS):
        raise Unread("%s does not start with the clock table's header" % path)
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise Unread("%s line %d has %d fields: %s" % (path, number, len(fields), line))
        row = dict(zip(COLUMNS, fields))
        for key in TIMES:
            if row[key] == "-":
                row[key] = None
                continue
            try:
                row[key] = float(row[key])
            except ValueError:
                raise Unread("%s line %d: %s is not a time: %s" % (path, number, key, line))
        if row["register"] in registers:
            raise Unread("%s line %d: %s listed twice" % (path, number, row["register"]))
        registers[row["register"]] = row
    if not registers:
        raise Unread("%s lists no register" % path)
    return registers


def sinks_by_leaf(registers):
    leaves = {}
    for row in registers.values():
        leaves.setdefault(row["leaf"], []).append(row)
    return leaves


def spread(rows, key):
    values = [row[key] for row in rows]
    if None in values:
        return None
    return min(values), max(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="clock table of the released top")
    parser.add_argument("changed", help="clock table of the changed top")
    parser.add_argument("--cap", type=int, required=True, help="added sinks a leaf may take")
    parser.add_argument("--arrival-bound", type=float, required=True, help="ps a leaf's latest arrival may move")
    parser.add_argument("--slew-limit", type=float, required=True, help="ps of clock slew at TT")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        reference = read_table(args.reference)
        changed = read_table(args.changed)
    except (OSError, Unread) as error:
        verdict = "FAIL eco clocks: %s" % error
        with open(args.report, "w") as report:
            report.write(verdict + "\n")
        print(verdict)
        return 1

    lines = []
    failures = []

    # added registers and their clock paths
    added = sorted(set(changed) - set(reference))
    removed = sorted(set(reference) - set(changed))
    if not added:
        failures.append("no register added")
    if removed:
        failures.append("%d registers of the released top are gone (%s)" % (len(removed), removed[0]))
    gated = [name for name in added if changed[name]["gates"] != "none"]
    untraced = [name for name in added if changed[name]["ports"] == "-"]
    for name in gated:
        lines.append("gated %s behind %s" % (name, changed[name]["gates"]))
    for name in untraced:
        lines.append("untraced %s on %s" % (name, changed[name]["leaf"]))
    if gated:
        failures.append("%d of %d added flops behind a clock gate" % (len(gated), len(added)))
    if untraced:
        failures.append("%d of %d added flops reach no clock port" % (len(untraced), len(added)))
    print("eco clocks: %d added flops traced to their clock ports, %d behind a clock gate, %d untraced"
          % (len(added), len(gated), len(untraced)))

    # leaves that gained sinks
    old_leaves = sinks_by_leaf(reference)
    new_leaves = sinks_by_leaf(changed)
    gained = sorted({changed[name]["leaf"] for name in added if changed[name]["leaf"] != "-"})
    worst_move = 0.0
    for leaf in gained:
        sinks = new_leaves[leaf]
        new_sinks = [row for row in sinks if row["register"] in added]
        old_sinks = old_leaves.get(leaf, [])
        kept = sorted(row["register"] for row in sinks if row["register"] not in added)
        if not old_sinks:
            failures.append("leaf %s clocks no register of the released top" % leaf)
            lines.append("leaf %s sinks 0+%d, none in the released top" % (leaf, len(new_sinks)))
            continue
        if kept != sorted(row["register"] for row in old_sinks):
            failures.append("leaf %s lost or took sinks of the released top" % leaf)

        figures = {}
        for key in TIMES:
            figures[key] = spread(sinks, key)
            if figures[key] is None:
                failures.append("leaf %s has a sink without %s" % (leaf, key))
        old_late = {corner: spread(old_sinks, corner + "_late") for corner in ("ss", "ff")}
        if None in figures.values() or None in old_late.values():
            lines.append("leaf %s not timed" % leaf)
            continue

        moves = {corner: figures[corner + "_late"][1] - old_late[corner][1] for corner in ("ss", "ff")}
        slew = figures["tt_slew"][1]
        lines.append(
            "leaf %s sinks %d+%d ss %.1f to %.1f ps (was %.1f, %+.1f) skew %.1f ff %.1f to %.1f ps (was %.1f, %+.1f) skew %.1f tt slew %.1f ps"
            % (leaf, len(old_sinks), len(new_sinks),
               figures["ss_early"][0], figures["ss_late"][1], old_late["ss"][1], moves["ss"],
               figures["ss_late"][1] - figures["ss_late"][0],
               figures["ff_early"][0], figures["ff_late"][1], old_late["ff"][1], moves["ff"],
               figures["ff_late"][1] - figures["ff_late"][0], slew))
        for corner, move in moves.items():
            worst_move = max(worst_move, abs(move))
            if abs(move) > args.arrival_bound:
                failures.append("leaf %s arrival moved %+.1f ps at %s" % (leaf, move, corner))
        if slew > args.slew_limit:
            failures.append("leaf %s slew %.1f ps" % (leaf, slew))
        if len(new_sinks) > args.cap:
            failures.append("leaf %s took %d added sinks" % (leaf, len(new_sinks)))

    summary = "%d added flops on %d leaves, arrival moved %.1f ps at most (bound %s), cap %d, slew limit %s ps" % (
        len(added), len(gained), worst_move, args.arrival_bound, args.cap, args.slew_limit)
    if failures:
        lines.append("FAIL eco clocks: %s" % ", ".join(failures))
    else:
        lines.append("PASS eco clocks: %s" % summary)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
