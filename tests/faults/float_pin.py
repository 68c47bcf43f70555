#!/usr/bin/env python3
"""Deliberate test bug: moves one pin of a named instance in a netlist onto a new wire that nothing drives."""

import re
import sys

FLOATING = "fault_floating_net"


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: float_pin.py NETLIST INSTANCE PIN")
    path, instance, pin = sys.argv[1:]
    text = open(path).read()

    pattern = re.compile(r"\s\\?%s\s*\([^;]*?\.%s\(\s*([^)\s]+)\s*\)" % (re.escape(instance), re.escape(pin)))
    found = list(pattern.finditer(text))
    if len(found) != 1:
        raise SystemExit("float_pin: %d instances named %s with a pin %s" % (len(found), instance, pin))
    start, end = found[0].span(1)
    old = text[start:end]

    # The new wire is declared first in the module that holds the instance.
    headers = [match.start() for match in re.finditer(r"^module\s", text[:start], re.M)]
    if not headers:
        raise SystemExit("float_pin: no module holds %s" % instance)
    body = text.index(";", headers[-1]) + 1
    text = text[:body] + "\n wire %s;" % FLOATING + text[body:start] + FLOATING + text[end:]
    open(path, "w").write(text)
    print("float_pin: %s/%s moves from %s to %s, which nothing drives" % (instance, pin, old, FLOATING))


if __name__ == "__main__":
    main()
