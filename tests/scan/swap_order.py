#!/usr/bin/env python3
import argparse
import json
import os
import sys
from pathlib import Path

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
from scan_order import OrderError, read_order, write_order  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="copy a scan chain order with two flops of one chain swapped")
    parser.add_argument("order")
    parser.add_argument("out")
    parser.add_argument("--case", required=True, help="a folder with case.json naming the chain and positions")
    args = parser.parse_args()

    swap = json.loads((Path(args.case) / "case.json").read_text())["swap"]
    try:
        chains = read_order(args.order)
    except OrderError as error:
        sys.exit(f"swap: {error}")
    flops = chains[swap["chain"]].flops
    first, second = swap["positions"]
    if first == second or max(first, second) >= len(flops):
        sys.exit(f"swap: chain {swap['chain']} of {len(flops)} flops has no positions {first} and {second}")
    flops[first], flops[second] = flops[second], flops[first]
    write_order(args.out, chains)
    print(f"swap: chain {swap['chain']} lists {flops[first]} at {first} and {flops[second]} at {second}")


if __name__ == "__main__":
    main()
