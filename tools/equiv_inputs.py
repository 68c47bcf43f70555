"""Edits of a flat netlist or reference before eqcheck reads it."""

import argparse
import gzip
import re
import sys


def read(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        return handle.read()


def closing(text, index):
    """Index just past the parenthesis that closes the one before index."""
    depth = 1
    while depth:
        char = text[index]
        if char == '\\':
            while not text[index].isspace():
                index += 1
            continue
        if char == '(':
            depth += 1
        elif char == ')':
            depth -= 1
        index += 1
    return index


def drop_output(text, port):
    header_start = text.index('(', re.search(r'^\s*module\s', text, re.M).end())
    header_end = closing(text, header_start + 1)
    header, body = text[:header_end], text[header_end:]
    name = re.escape(port)
    header, found = re.subn(r',\s*%s(?=\s*[,)])|(?<=\()\s*%s\s*,' % (name, name), '', header, count=1)
    # The port's net stays as a wire, since its driver is still there.
    body, declared = re.subn(r'^(\s*)output\b(\s*(?:wire\s*)?(?:\[[^\]]*\]\s*)?)%s\s*;' % name,
                             r'\1wire\g<2>%s;' % port, body, count=1, flags=re.M)
    if found != 1 or declared != 1:
        sys.exit('equiv_inputs: %s is no output port' % port)
    return header + body


def pin_width(libraries, cell, pin):
    for path in libraries:
        text = read(path)
        match = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)' % re.escape(cell), text)
        if not match:
            continue
        bus = re.compile(r'\bbus\s*\(\s*"?%s"?\s*\)\s*\{\s*bus_type\s*:\s*"?(\w+)"?' % re.escape(pin)).search(text, match.end())
        if not bus:
            return 1
        bus_type = re.search(r'\btype\s*\(\s*"?%s"?\s*\)\s*\{[^}]*?\bbit_width\s*:\s*(\d+)' % bus.group(1), text)
        if not bus_type:
            sys.exit('equiv_inputs: no width for the bus type %s of %s/%s' % (bus.group(1), cell, pin))
        return int(bus_type.group(1))
    sys.exit('equiv_inputs: no library has the cell %s' % cell)


def tie_low(text, cell, pin, width):
    pieces = []
    last = 0
    count = 0
    for instance in re.finditer(r'^\s*%s\s+(?:\\\S+|\w+)\s*\(' % re.escape(cell), text, re.M):
        end = closing(text, instance.end())
        connection = re.compile(r'\.%s\s*\(' % re.escape(pin)).search(text, instance.end(), end)
        if not connection:
            sys.exit('equiv_inputs: an instance of %s leaves %s open' % (cell, pin))
        pieces.append(text[last:connection.end()])
        pieces.append("%d'b%s" % (width, '0' * width))
        last = closing(text, connection.end()) - 1
        count += 1
    if count == 0:
        sys.exit('equiv_inputs: no instance of %s' % cell)
    pieces.append(text[last:])
    return ''.join(pieces), count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('source')
    parser.add_argument('target')
    parser.add_argument('--drop-output', action='append', default=[])
    parser.add_argument('--tie-low', action='append', default=[], metavar='CELL/PIN')
    parser.add_argument('--lib', action='append', default=[])
    args = parser.parse_args()

    text = read(args.source)
    for port in args.drop_output:
        text = drop_output(text, port)
    for item in args.tie_low:
        cell, pin = item.split('/')
        text, count = tie_low(text, cell, pin, pin_width(args.lib, cell, pin))
        print('%s: %s of %d instances of %s tied low' % (args.target, pin, count, cell))
    with open(args.target, 'w') as handle:
        handle.write(text)


if __name__ == '__main__':
    main()
