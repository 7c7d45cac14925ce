#!/usr/bin/env python3
"""Insert the flops that an ECO spliced into scan chains into a chain order
file. Each line of the splice file names the flop before, the new flop and
the flop after it, as the layout database names them."""

import argparse
import sys

from scan_order import OrderError, read_order, write_order


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("order")
    parser.add_argument("splice")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        chains = read_order(args.order)
    except OrderError as error:
        sys.exit(f"scan_splice: {error}")
    with open(args.splice) as handle:
        splices = [line.replace("\\", "").split() for line in handle if line.strip()]
    if not splices:
        sys.exit("scan_splice: no splice")
    for entry in splices:
        if len(entry) != 3:
            sys.exit(f"scan_splice: unparsed line {' '.join(entry)}")
        before, new, after = entry
        for chain in chains:
            if before in chain.flops:
                position = chain.flops.index(before) + 1
                if position >= len(chain.flops) or chain.flops[position] != after:
                    sys.exit(f"scan_splice: {after} does not follow {before} in chain {chain.index}")
                chain.flops.insert(position, new)
                print(f"scan_splice: {new} in chain {chain.index} at position {position}, "
                      f"{len(chain.flops)} flops")
                break
        else:
            sys.exit(f"scan_splice: {before} is in no chain")
    write_order(args.out, chains)


if __name__ == "__main__":
    main()
