#!/usr/bin/env python3
import argparse
import re
import sys

from scan_chains import read_netlist, trace

SCAN_INPUT = re.compile(r"\.SCD\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def main():
    parser = argparse.ArgumentParser(description="copy a netlist with one flop of two chains trading scan inputs")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--first", type=int, default=1)
    parser.add_argument("--second", type=int, default=2)
    parser.add_argument("--position", type=int, default=200, help="flop position on both chains")
    args = parser.parse_args()

    text, instances = read_netlist(args.netlist)
    orders, _, _, _, _, errors = trace(instances, args.chains)
    if errors:
        sys.exit(f"swap: the netlist's chains are already broken ({errors[0]})")
    names = [orders[args.first][args.position], orders[args.second][args.position]]

    # raw scan input text of both flops, then trade them
    spans = {}
    for _, name, _, start, end in instances:
        if name in names:
            found = SCAN_INPUT.search(text, start, end)
            spans[name] = (found.start(1), found.end(1), found.group(1))
    first, second = (spans[name] for name in names)
    edits = sorted([(first[0], first[1], second[2]), (second[0], second[1], first[2])])
    pieces = []
    last = 0
    for start, end, replacement in edits:
        pieces += [text[last:start], replacement]
        last = end
    pieces.append(text[last:])
    with open(args.out, "w") as handle:
        handle.write("".join(pieces))
    print(f"swap: {names[0]} (chain {args.first}) and {names[1]} (chain {args.second}) "
          f"trade scan inputs at position {args.position}")


if __name__ == "__main__":
    main()
