#!/usr/bin/env python3
"""Writes a shift test of a netlist's scan chains, from their chain definitions."""

import argparse
import os
import re
import sys


def fail(message):
    sys.exit("scan_shift: " + message)


# header fields and how many values each takes
FIELDS = {"lockup": 1, "lockups": 2, "length": 1, "parity": 1}


def header_fields(words, line):
    fields = {}
    while words:
        key = words[0]
        if key not in FIELDS or len(words) <= FIELDS[key]:
            fail("unread chain header: %s" % line.strip())
        fields[key] = words[1:1 + FIELDS[key]]
        words = words[1 + FIELDS[key]:]
    if "length" not in fields:
        fail("chain header without a length: %s" % line.strip())
    return fields


def read_chains(path):
    chains = []
    with open(path) as chain_file:
        for line in chain_file:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain" and len(words) >= 4:
                fields = header_fields(words[4:], line)
                chains.append({
                    "index": int(words[1]),
                    "scan_in": words[2],
                    "scan_out": words[3],
                    "length": int(fields["length"][0]),
                    "parity": int(fields["parity"][0]) if "parity" in fields else None,
                    "segments": [],
                    "flops": [],
                })
            elif words[0] == "segment" and chains and len(words) == 6 and words[2:5:2] == ["chain", "length"]:
                if int(words[3]) != chains[-1]["index"] or chains[-1]["flops"]:
                    fail("segment out of place in chain %d: %s" % (chains[-1]["index"], line.strip()))
                chains[-1]["segments"].append((words[1], int(words[5])))
            elif words[0].isdigit() and chains and len(words) == 2:
                if int(words[0]) != len(chains[-1]["flops"]) + 1:
                    fail("position %s out of order in chain %d" % (words[0], chains[-1]["index"]))
                chains[-1]["flops"].append(words[1])
            else:
                fail("unread line in %s: %s" % (path, line.strip()))
    if not chains:
        fail("no chain in %s" % path)

    for chain in chains:
        # Every flop inverts and nothing else in a chain does, so a file
        # without parities gives it by the length.
        if chain["parity"] is None:
            chain["parity"] = chain["length"] % 2
        if chain["length"] != len(chain["flops"]) or chain["parity"] != chain["length"] % 2:
            fail("chain %d lists %d flops against length %d, parity %d"
                 % (chain["index"], len(chain["flops"]), chain["length"], chain["parity"]))
        check_segments(chain)
    return chains


def check_segments(chain):
    """The flops of each segment sit in its level, the top's own without a path."""
    position = 0
    for level, length in chain["segments"]:
        for flop in chain["flops"][position:position + length]:
            inside = "/" not in flop if level == "top" else flop.startswith(level + "/")
            if not inside:
                fail("chain %d: %s is not in segment %s" % (chain["index"], flop, level))
        position += length
    if chain["segments"] and position != chain["length"]:
        fail("chain %d: segments add up to %d flops, not %d" % (chain["index"], position, chain["length"]))


def escaped(name):
    """A Verilog name for an instance whose name needs escaping."""
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\%s " % name


def reference(flop):
    """The testbench's path to a flop, given as INSTANCE/.../FLOP."""
    return "dut." + ".".join(escaped(part) for part in flop.split("/"))


# Every cell of the kit exists in three threshold flavours with one function,
# and only the regular one has a simulation model.
FLAVOUR = re.compile(r"\b(\w+_ASAP7_75t)_(?:L|SL)\b")

MODULE = re.compile(r"^module\s+(\S+)\s*\(.*?^endmodule\b", re.S | re.M)


def read_netlists(paths):
    """Every module's text, and the modules of each file."""
    modules = {}
    files = []
    for path in paths:
        names = []
        text = open(path).read()
        outside = [line for line in MODULE.sub("", text).splitlines() if line.strip() and not line.lstrip().startswith("//")]
        if outside:
            fail("text outside a module in %s: %s" % (path, outside[0].strip()))
        for match in MODULE.finditer(text):
            if match.group(1) in modules:
                fail("module %s defined twice" % match.group(1))
            modules[match.group(1)] = match.group(0)
            names.append(match.group(1))
        if not names:
            fail("no module in %s" % path)
        files.append((path, names))
    return modules, files


def read_ports(text):
    """Each port of a module with its width."""
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            width = abs(int(high) - int(low)) + 1 if high else 0
            ports[name.strip()] = (direction, width)
    if not ports:
        fail("no port declarations found")
    return ports


def instance_pattern(name):
    return re.compile(r"(?m)^(\s*)(\S+)(\s+%s\s*\()" % re.escape(escaped(name)))


def scan_input(text, flop):
    """The pattern of a flop's SI connection and the net on it."""
    pattern = re.compile(r"(?<=\s)(%s\s*\([^;]*?)\.SI\(([^)]*)\)" % re.escape(escaped(flop)), re.S)
    match = pattern.search(text)
    if not match:
        fail("no SI of %s in the netlist" % flop)
    return pattern, match.group(2)


def connect_scan_input(text, flop, net):
    pattern, _ = scan_input(text, flop)
    return pattern.sub(lambda match: "%s.SI(%s)" % (match.group(1), net), text, count=1)


def own_copy(modules, origins, parent, instance):
    """Gives an instance a copy of its module, so that a change reaches it alone."""
    pattern = instance_pattern(instance)
    match = pattern.search(modules[parent])
    if not match or match.group(2) not in modules:
        fail("no instance %s of a netlist module in %s" % (instance, parent))
    copy = "%s_%s" % (match.group(2), re.sub(r"\W", "_", instance))
    if copy not in modules:
        modules[copy] = re.sub(r"^module\s+\S+", "module " + copy, modules[match.group(2)], count=1)
        origins[copy] = match.group(2)
        modules[parent] = pattern.sub(lambda found: found.group(1) + copy + found.group(3), modules[parent], count=1)
    return copy


def exchange(modules, origins, top, first, second):
    """Exchanges the SI nets of two flops, at the top or one instance down.

    Flops in one module swap their nets there. Across levels, an instance's
    copy of its module gets a port pair for its flop's SI, and the two nets
    are crossed in the top.
    """
    levels = []
    for flop in (first, second):
        parts = flop.split("/")
        if len(parts) > 2:
            fail("%s lies more than one instance down" % flop)
        levels.append((None, parts[0]) if len(parts) == 1 else (parts[0], parts[1]))

    if levels[0][0] == levels[1][0]:
        module = top if levels[0][0] is None else own_copy(modules, origins, top, levels[0][0])
        text = modules[module]
        nets = [scan_input(text, name)[1] for _, name in levels]
        text = connect_scan_input(text, levels[0][1], nets[1])
        modules[module] = connect_scan_input(text, levels[1][1], nets[0])
        return

    # the net on each flop's SI, as seen in the top
    sources = []
    for number, (instance, name) in enumerate(levels):
        if instance is None:
            sources.append(scan_input(modules[top], name)[1])
            continue
        module = own_copy(modules, origins, top, instance)
        text = modules[module]
        net = scan_input(text, name)[1]
        text = connect_scan_input(text, name, "scan_swap_in")
        text = re.sub(r"^(module\s+\S+\s*\()", r"\1scan_swap_in,\n    scan_swap_out,\n    ", text, count=1)
        text = text.replace(";", ";\n input scan_swap_in;\n output scan_swap_out;", 1)
        modules[module] = re.sub(r"^endmodule\b", " assign scan_swap_out = %s;\nendmodule" % net, text,
                                 count=1, flags=re.M)
        wire = "scan_swap_%d" % number
        modules[top] = modules[top].replace(";", ";\n wire %s;" % wire, 1)
        sources.append(wire)

    # each flop takes the other's net
    for number, (instance, name) in enumerate(levels):
        other = sources[1 - number]
        if instance is None:
            modules[top] = connect_scan_input(modules[top], name, other)
            continue
        wiring = ".scan_swap_in(%s),\n    .scan_swap_out(%s),\n    " % (other, sources[number])
        modules[top] = instance_pattern(instance).sub(lambda found: found.group(0) + wiring, modules[top], count=1)


def chain_ports(chains, ports):
    """The scan input and output buses that the chains use, one bit a chain."""
    buses = []
    for end in ("scan_in", "scan_out"):
        names = set()
        for chain in chains:
            match = re.fullmatch(r"(\w+)\[(\d+)\]", chain[end])
            if not match or int(match.group(2)) != chain["index"] or match.group(1) not in ports:
                fail("chain %d: %s is not bit %d of a port" % (chain["index"], chain[end], chain["index"]))
            names.add(match.group(1))
        if len(names) != 1:
            fail("chains use several %s ports: %s" % (end, " ".join(sorted(names))))
        buses.append(names.pop())
    return buses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", help="netlist files, the top's and those of its blocks")
    parser.add_argument("chains")
    parser.add_argument("folder")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--period", type=float, default=10.0, help="shift clock period in ns")
    parser.add_argument("--clock", default="clk", help="the shift clock port")
    parser.add_argument("--scan-enable", default="scan_en", help="the scan enable port, held at 1")
    parser.add_argument("--tie", action="append", default=[], metavar="PORT=VALUE",
                        help="an input held at a value other than 0 in shift mode")
    parser.add_argument("--swap", nargs=2, metavar=("CHAIN:POSITION", "CHAIN:POSITION"),
                        help="exchange the SI nets of two flops, to see the test fail")
    args = parser.parse_intermixed_args()

    chains = read_chains(args.chains)
    os.makedirs(args.folder, exist_ok=True)

    modules, files = read_netlists(args.netlists)
    if args.top not in modules:
        fail("no module %s in the netlists" % args.top)
    origins = {}
    if args.swap:
        picked = []
        for item in args.swap:
            chain, position = (int(value) for value in item.split(":"))
            picked.append(chains[chain]["flops"][position - 1])
        exchange(modules, origins, args.top, *picked)
        print("scan_shift: SI of %s and %s exchanged" % tuple(picked))

    netlists = []
    for path, names in files:
        netlist = os.path.join(args.folder, os.path.basename(path))
        if netlist in netlists:
            fail("two netlists named %s" % os.path.basename(path))
        names = names + [copy for copy, origin in origins.items() if origin in names]
        with open(netlist, "w") as out:
            out.write(FLAVOUR.sub(r"\1_R", "\n\n".join(modules[name] for name in names)) + "\n")
        netlists.append(netlist)

    # shift mode port values
    ports = read_ports(modules[args.top])
    scan_in, scan_out = chain_ports(chains, ports)
    held = {args.scan_enable: "1'b1"}
    for item in args.tie:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail("tie %s is not PORT=0 or PORT=1" % item)
        held[name] = "1'b%s" % value
    for name in list(held) + [args.clock]:
        if ports.get(name, ("", 0)) != ("input", 0):
            fail("%s is not a one-bit input of %s" % (name, args.top))
    connections = []
    for name, (direction, width) in ports.items():
        if name == args.clock:
            value = "clk"
        elif name in (scan_in, scan_out):
            value = name
        elif direction != "input":
            value = ""
        else:
            value = held.get(name, "'0" if width else "1'b0")
        connections.append("        .%s(%s)" % (name, value))

    # Each chain takes its own pseudo-random bits. A bit is set while the
    # clock is low and taken at the rising edge. After as many edges as the
    # chain has flops it reaches the lockup latch, which passes it on the next
    # falling edge, inverted once per flop.
    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + 8
    half = args.period / 2
    lines = [
        "`timescale 1ns/10ps",
        "module scan_shift_tb;",
        "    localparam CYCLES = %d;" % cycles,
        "    reg clk = 1'b0;",
        "    reg [%d:0] %s = '0;" % (ports[scan_in][1] - 1, scan_in),
        "    wire [%d:0] %s;" % (ports[scan_out][1] - 1, scan_out),
        "    reg pushed [0:%d][0:CYCLES-1];" % (ports[scan_in][1] - 1),
        "    reg [31:0] state [0:%d];" % (ports[scan_in][1] - 1),
        "    integer cycle;",
        "    integer rises;",
        "    integer falls;",
        "    integer checked = 0;",
        "    integer failed = 0;",
        "    integer wrong [0:%d];" % (ports[scan_in][1] - 1),
        "",
        "    %s dut (" % args.top,
        ",\n".join(connections),
        "    );",
        "",
        "    task automatic expect_bit(input integer chain, input reg seen, input reg wanted, input [8*96-1:0] where);",
        "        checked = checked + 1;",
        "        wrong[chain] = wrong[chain] + (seen !== wanted);",
        "        if (seen !== wanted) begin",
        "            failed = failed + 1;",
        "            if (failed <= 10)",
        "                $display(\"scan_shift: chain %0d %0s is %b, expected %b, cycle %0d\", chain, where, seen, wanted, cycle);",
        "        end",
        "    endtask",
        "",
        "    initial begin",
    ]
    for chain in chains:
        lines.append("        wrong[%d] = 0;" % chain["index"])
        lines.append("        state[%d] = 32'h%08x;" % (chain["index"], 0x9E3779B9 ^ (0x01000193 * (chain["index"] + 1)) & 0xFFFFFFFF))
    lines += [
        "        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin",
    ]
    for chain in chains:
        k = chain["index"]
        lines += [
            "            state[%d] = state[%d] ^ (state[%d] << 13);" % (k, k, k),
            "            state[%d] = state[%d] ^ (state[%d] >> 17);" % (k, k, k),
            "            state[%d] = state[%d] ^ (state[%d] << 5);" % (k, k, k),
            "            pushed[%d][cycle] = state[%d][0];" % (k, k),
            "            %s[%d] = state[%d][0];" % (scan_in, k, k),
        ]
    lines.append("            #%g;" % (half - 0.5))
    for chain in chains:
        k = chain["index"]
        lines += [
            "            if (cycle >= %d)" % chain["length"],
            "                expect_bit(%d, %s[%d], pushed[%d][cycle - %d] ^ 1'b%d, \"%s\");"
            % (k, scan_out, k, k, chain["length"], chain["parity"], chain["scan_out"]),
        ]
    lines += [
        "            #0.5 clk = 1'b1;",
        "            #%g clk = 1'b0;" % half,
        "        end",
        "",
        "        // Every bit checked at a scan output passed each flop of its",
        "        // chain, so each flop must have seen it rise and fall.",
    ]
    for chain in chains:
        k = chain["index"]
        lines += [
            "        rises = 0;",
            "        falls = 0;",
            "        for (cycle = 1; cycle < CYCLES - %d; cycle = cycle + 1) begin" % chain["length"],
            "            rises = rises + (!pushed[%d][cycle - 1] && pushed[%d][cycle]);" % (k, k),
            "            falls = falls + (pushed[%d][cycle - 1] && !pushed[%d][cycle]);" % (k, k),
            "        end",
            "        $display(\"scan_shift: chain %d, %%0d rises and %%0d falls through all %d flops\", rises, falls);"
            % (k, chain["length"]),
            "        if (rises == 0 || falls == 0)",
            "            failed = failed + 1;",
        ]
    lines += [
        "",
        "        // each flop against its place in the chain definitions",
        "        cycle = CYCLES;",
    ]
    for chain in chains:
        k = chain["index"]
        for position, flop in enumerate(chain["flops"], start=1):
            lines.append("        expect_bit(%d, %s.QN, pushed[%d][CYCLES - %d] ^ 1'b%d, \"%s\");"
                         % (k, reference(flop), k, position, position % 2, flop))
    for chain in chains:
        lines.append("        $display(\"scan_shift: chain %d, %%0d wrong\", wrong[%d]);" % (chain["index"], chain["index"]))
    lines += [
        "",
        "        $display(\"scan_shift: %%0d chains, %%0d bits checked, %%0d wrong\", %d, checked, failed);" % len(chains),
        "        if (failed != 0)",
        "            $fatal(1, \"scan_shift: FAIL\");",
        "        $display(\"scan_shift: PASS\");",
        "        $finish;",
        "    end",
        "endmodule",
        "",
    ]
    bench = os.path.join(args.folder, "scan_shift_tb.sv")
    with open(bench, "w") as out:
        out.write("\n".join(lines))

    models = sorted(os.path.join(args.models, name) for name in os.listdir(args.models)
                    if name.startswith("asap7sc7p5t_") and name.endswith(".v"))
    if not models:
        fail("no cell models in %s" % args.models)
    with open(os.path.join(args.folder, "files.f"), "w") as out:
        out.write("\n".join(models + netlists + [bench]) + "\n")
    for chain in chains:
        levels = ", %d levels" % len(chain["segments"]) if chain["segments"] else ""
        print("scan_shift: chain %d, %d flops%s, parity %d" % (chain["index"], chain["length"], levels, chain["parity"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
