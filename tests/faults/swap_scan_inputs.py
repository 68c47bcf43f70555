#!/usr/bin/env python3
"""Deliberate test bug: exchanges the scan inputs of two flops in a netlist."""

import re
import sys


def scan_input(text, flop):
    pattern = re.compile(r"\s\\?%s\s*\([^;]*?\.SI\(\s*([^)\s]+)\s*\)" % re.escape(flop))
    found = list(pattern.finditer(text))
    if len(found) != 1:
        raise SystemExit("swap_scan_inputs: %d instances named %s" % (len(found), flop))
    return found[0].span(1)


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: swap_scan_inputs.py NETLIST FLOP FLOP")
    path, first, second = sys.argv[1:]
    text = open(path).read()
    spans = sorted([scan_input(text, first), scan_input(text, second)])
    (start_a, end_a), (start_b, end_b) = spans
    net_a, net_b = text[start_a:end_a], text[start_b:end_b]
    text = text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]
    open(path, "w").write(text)
    print("swap_scan_inputs: %s and %s exchange %s and %s" % (first, second, net_a, net_b))


if __name__ == "__main__":
    main()
