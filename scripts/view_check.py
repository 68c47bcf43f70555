#!/usr/bin/env python3
"""Port arcs of a Liberty view against the timing of its level's extracted netlist."""

import argparse
import csv
import re
import sys


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse(text):
    """Liberty groups as (name, arguments, attributes, children)."""
    items = tokens(text)
    position = 0

    def group(name, arguments):
        nonlocal position
        attributes = {}
        children = []
        while position < len(items):
            word = items[position]
            if word == "}":
                position += 1
                return (name, arguments, attributes, children)
            if word == ";":
                position += 1
                continue
            following = items[position + 1] if position + 1 < len(items) else ""
            if following == ":":
                attributes[word] = items[position + 2].strip('"')
                position += 3
                continue
            if following != "(":
                raise ValueError(f"unparsed Liberty near '{' '.join(items[position:position + 6])}'")
            position += 2
            values = []
            while items[position] != ")":
                if items[position] != ",":
                    values.append(items[position].strip('"'))
                position += 1
            position += 1
            if position < len(items) and items[position] == "{":
                position += 1
                children.append(group(word, values))
            else:
                attributes.setdefault(word, []).append(values)
        raise ValueError("Liberty ends inside a group")

    position = 0
    while position < len(items) and items[position] != "library":
        position += 1
    if position + 4 >= len(items):
        raise ValueError("no library group")
    position += 1
    while items[position] != "{":
        position += 1
    position += 1
    return group("library", [])


def numbers(values):
    text = values if isinstance(values, str) else ",".join(values)
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


def interpolate(axis, point):
    if len(axis) == 1:
        return 0, 0, 0.0
    index = 0
    while index < len(axis) - 2 and point > axis[index + 1]:
        index += 1
    return index, index + 1, (point - axis[index]) / (axis[index + 1] - axis[index])


def lookup(table, templates, variables):
    """Table value at the given variables, linear in each axis as the timer does."""
    _, arguments, attributes, _ = table
    template = templates.get(arguments[0] if arguments else "scalar", {})
    rows = [numbers(row) for row in attributes["values"][0]] if len(attributes["values"][0]) > 1 \
        else [numbers(attributes["values"][0])]
    names = [template.get("variable_1"), template.get("variable_2")]
    axes = [numbers(attributes["index_1"][0]) if "index_1" in attributes else template.get("index_1", [0.0]),
            numbers(attributes["index_2"][0]) if "index_2" in attributes else template.get("index_2", [0.0])]
    if len(rows) == 1 and names[1] is None:
        row, column_axis, column_point = rows[0], axes[0], variables.get(names[0], 0.0)
        low, high, fraction = interpolate(column_axis, column_point)
        return row[low] + fraction * (row[high] - row[low])
    row_low, row_high, row_fraction = interpolate(axes[0], variables.get(names[0], 0.0))
    low, high, fraction = interpolate(axes[1], variables.get(names[1], 0.0))

    def along(row):
        return row[low] + fraction * (row[high] - row[low])
    return along(rows[row_low]) + row_fraction * (along(rows[row_high]) - along(rows[row_low]))


def view_arcs(path, load):
    with open(path) as file:
        library = parse(file.read())
    templates = {}
    for name, arguments, attributes, _ in library[3]:
        if name == "lu_table_template":
            template = {key: value for key, value in attributes.items() if key.startswith("variable")}
            for key in ("index_1", "index_2"):
                if key in attributes:
                    template[key] = numbers(attributes[key][0])
            templates[arguments[0]] = template
    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells, not one")
    pins = []
    for child in cells[0][3]:
        if child[0] == "pin":
            pins.append((child, {}))
        elif child[0] == "bus":
            pins.extend((grand, child[2]) for grand in child[3] if grand[0] == "pin")
    arcs = {}
    edges = {}
    for (_, pin_arguments, pin_attributes, pin_children), bus_attributes in pins:
        port = pin_arguments[0]
        # The timer counts an output pin's own capacitance, which is the
        # wire inside the block, into the load of the net that it drives.
        own = float(pin_attributes.get("capacitance", bus_attributes.get("capacitance", 0.0)))
        variables = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                     "input_net_transition": 0.0, "total_output_net_capacitance": load + own}
        for name, _, attributes, tables in pin_children:
            if name != "timing":
                continue
            kind = attributes.get("timing_type", "combinational")
            related = attributes.get("related_pin", "")
            early = "sdf_cond" in attributes
            if kind in ("setup_rising", "setup_falling", "hold_rising", "hold_falling"):
                label = kind.split("_")[0]
                prefix = "constraint"
            elif kind in ("rising_edge", "falling_edge"):
                label = "clock_to_out_min" if early else "clock_to_out_max"
                prefix = "cell"
                edges[(port, related)] = kind
            elif kind == "combinational":
                label = "comb_min" if early else "comb_max"
                prefix = "cell"
            else:
                continue
            for table in tables:
                table_name = table[0]
                if not (table_name.endswith("_" + prefix) or table_name.startswith(prefix + "_")):
                    continue
                transition = "rise" if "rise" in table_name else "fall"
                arcs[(label, port, related, transition)] = lookup(table, templates, variables)
    return arcs, edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True, help="Liberty view")
    parser.add_argument("--timing", required=True, help="port arcs of the extracted netlist")
    parser.add_argument("--load", type=float, required=True, help="output load of the constraints, fF")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--output", required=True, help="figures, one row an arc")
    parser.add_argument("--name", required=True, help="level and corner, for the verdict line")
    arguments = parser.parse_args()

    try:
        arcs, edges = view_arcs(arguments.view, arguments.load)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"view check {arguments.name}: FAIL, the view can't be read ({error})")
        return 1

    periods = {}
    skipped = []
    measured = {}
    try:
        with open(arguments.timing) as file:
            for row in csv.DictReader(file):
                if row["kind"] == "period":
                    periods[row["port"]] = float(row["value"])
                elif row["kind"] == "skipped":
                    skipped.append(row["port"])
                else:
                    measured[(row["kind"], row["port"], row["related"], row["transition"])] = float(row["value"])
    except (OSError, KeyError, ValueError) as error:
        print(f"view check {arguments.name}: FAIL, the netlist's timing can't be read ({error})")
        return 1
    if not measured or not arcs:
        print(f"view check {arguments.name}: FAIL, {len(arcs)} arcs in the view and {len(measured)} measured")
        return 1

    # A falling-edge arc starts half a period after the rising edge that the
    # netlist's arrival counts from.
    for key, value in list(measured.items()):
        kind, port, related, _ = key
        if kind.startswith("clock_to_out") and edges.get((port, related)) == "falling_edge":
            measured[key] = value - periods[related] / 2

    rows = []
    over = []
    for key in sorted(set(arcs) | set(measured)):
        kind, port, related, transition = key
        if port in skipped or related in skipped:
            continue
        view = arcs.get(key)
        netlist = measured.get(key)
        if view is None or netlist is None:
            difference = None
            allowed = 0.0
            failed = True
        else:
            difference = view - netlist
            allowed = arguments.tolerance
            failed = abs(difference) > allowed
        rows.append((kind, port, related, transition, view, netlist, difference, allowed, failed))
        if failed:
            over.append(rows[-1])

    def figure(value):
        return "" if value is None else f"{value:.2f}"

    with open(arguments.output, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["kind", "port", "related", "transition", "view_ps", "netlist_ps", "difference_ps",
                         "allowed_ps", "over"])
        for row in rows:
            writer.writerow([*row[:4], figure(row[4]), figure(row[5]), figure(row[6]), figure(row[7]),
                             "yes" if row[8] else ""])

    for kind in ("setup", "hold", "clock_to_out_max", "clock_to_out_min", "comb_max", "comb_min"):
        compared = [row for row in rows if row[0] == kind and row[6] is not None]
        if not compared:
            continue
        worst = max(compared, key=lambda row: abs(row[6]))
        mean = sum(row[6] for row in compared) / len(compared)
        print(f"view check {arguments.name}: {kind} {len(compared)} arcs, mean {mean:+.2f} ps, "
              f"worst {worst[6]:+.2f} ps at {worst[1]} {worst[3]}")
    for row in over:
        print(f"  over: {row[0]} {row[1]} to {row[2]} {row[3]}, view {figure(row[4]) or 'none'}, "
              f"netlist {figure(row[5]) or 'none'}, allowed {row[7]:.2f} ps")
    if skipped:
        print(f"view check {arguments.name}: not compared: {' '.join(skipped)}")
    verdict = "FAIL" if over else "PASS"
    print(f"view check {arguments.name}: {verdict}, {len(rows)} arcs, {len(over)} over the tolerance")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
