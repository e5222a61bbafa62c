#!/usr/bin/env python3
"""Copy of a netlist with the scan inputs of two flops swapped"""

import argparse
import json
import re
import sys


def statement_span(text, name):
    """Start and end of the instance statement of a flop, found by its name as written or escaped"""
    for written in (re.escape("\\" + name), re.escape(name)):
        match = re.search(r"(?m)^\s*\S+\s+" + written + r"\s*\(", text)
        if match:
            return match.start(), text.index(";", match.end())
    sys.exit(f"swap: no instance {name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chains found in the netlist by scan_chains.py")
    parser.add_argument("--swap", nargs=2, required=True, metavar="CHAIN[:POSITION]",
                        help="a flop by its chain and position, the middle one if no position is given")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.chains) as handle:
        chains = json.load(handle)["chains"]
    with open(arguments.netlist) as handle:
        text = handle.read()

    # Find both scan input connections
    flops = []
    for item in arguments.swap:
        chain, _, position = item.partition(":")
        members = chains[int(chain)]["members"]
        chain = int(chain)
        position = int(position) if position else len(members) // 2
        name = members[position]
        start, end = statement_span(text, name)
        pin = re.search(r"\.SI\(([^()]*)\)", text[start:end])
        if pin is None:
            sys.exit(f"swap: {name} has no SI connection")
        flops.append((start + pin.start(1), start + pin.end(1), pin.group(1), name, chain, position))

    # Swap them, the later one first so that the earlier offsets hold
    first, second = sorted(flops)
    text = text[:second[0]] + first[2] + text[second[1]:]
    text = text[:first[0]] + second[2] + text[first[1]:]
    with open(arguments.output, "w") as handle:
        handle.write(text)
    for _, _, net, name, chain, position in flops:
        print(f"swap: SI of {name} (chain {chain}, position {position}) was {net.strip()}")
    print(f"wrote {arguments.output}")


if __name__ == "__main__":
    main()
