#!/usr/bin/env python3
"""Chain lengths of a chain definition file against the balance bar."""

import argparse
import sys


def read_lengths(path):
    lengths = []
    with open(path) as chain_file:
        for line in chain_file:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                lengths.append(0)
            elif words[0] == "segment":
                continue
            elif words[0].isdigit() and len(words) == 2 and lengths:
                lengths[-1] += 1
            else:
                raise SystemExit("chain balance: unread line in %s: %s" % (path, line.rstrip()))
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", type=int, required=True, help="number of chains expected")
    parser.add_argument("--balance", type=float, default=0.10, help="longest over shortest, less one")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    failed = False
    for path in args.files:
        lengths = read_lengths(path)
        if len(lengths) != args.chains or min(lengths) == 0:
            print("FAIL chain balance %s: %d chains, lengths %s" % (path, len(lengths), lengths))
            failed = True
            continue
        spread = max(lengths) / min(lengths) - 1
        verdict = "FAIL" if spread > args.balance else "PASS"
        failed |= spread > args.balance
        print("%s chain balance %s: lengths %s, %.1f%% apart, bar %.0f%%" % (
            verdict, path, " ".join(map(str, lengths)), 100 * spread, 100 * args.balance))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
