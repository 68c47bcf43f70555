#!/usr/bin/env python3
"""Deliberate test bug: moves the last flops of chain 0 to the front of chain 1."""

import sys


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: unbalance_chains.py CHAIN_FILE COUNT")
    path, count = sys.argv[1], int(sys.argv[2])
    preamble, chains = [], []
    for line in open(path).read().splitlines():
        words = line.split()
        if words[:1] == ["chain"]:
            chains.append({"header": words, "flops": [], "other": []})
        elif chains and words[:1] and words[0].isdigit():
            chains[-1]["flops"].append(words[1])
        elif chains:
            chains[-1]["other"].append(line)
        else:
            preamble.append(line)
    if len(chains) < 2 or len(chains[0]["flops"]) <= count:
        raise SystemExit("unbalance_chains: %s has too few chains or flops" % path)

    moved = chains[0]["flops"][-count:]
    chains[0]["flops"] = chains[0]["flops"][:-count]
    chains[1]["flops"] = moved + chains[1]["flops"]

    lines = list(preamble)
    for chain in chains:
        header = chain["header"]
        header[header.index("length") + 1] = str(len(chain["flops"]))
        lines.append(" ".join(header))
        lines += ["%d %s" % (position, flop) for position, flop in enumerate(chain["flops"], 1)]
        lines += chain["other"]
    open(path, "w").write("\n".join(lines) + "\n")
    print("unbalance_chains: lengths %s" % " ".join(str(len(chain["flops"])) for chain in chains))


if __name__ == "__main__":
    main()
