#!/usr/bin/env python3
"""Deliberate test bug: moves one register's clock pin onto the gated clock of a clock gate."""

import re
import sys


def pin_net(text, instance, pin, suffix=r"\s"):
    pattern = re.compile(r"\s\\?%s%s[^;]*?\.%s\(\s*([^)\s]+)\s*\)" % (instance, suffix, pin))
    found = list(pattern.finditer(text))
    if len(found) != 1:
        raise SystemExit("gate_clock_pin: %d instances match %s with a pin %s" % (len(found), instance, pin))
    return found[0].span(1)


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: gate_clock_pin.py NETLIST REGISTER CLOCK_GATE")
    path, register, gate = sys.argv[1:]
    text = open(path).read()

    # The register is named as in the RTL, and its cell adds a suffix ($_DFF_P_ and the like).
    start, end = pin_net(text, re.escape(register).replace(r"\[", r"\\?\[").replace(r"\]", r"\\?\]"), "CLK", r"\$\S*\s")
    gate_start, gate_end = pin_net(text, re.escape(gate), "GCLK")
    old, new = text[start:end], text[gate_start:gate_end]
    text = text[:start] + new + text[end:]
    open(path, "w").write(text)
    print("gate_clock_pin: %s/CLK moves from %s to %s, the output of %s" % (register, old, new, gate))


if __name__ == "__main__":
    main()
