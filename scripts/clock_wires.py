#!/usr/bin/env python3
"""Compare the clock nets' wires of a layout before and after a stage: each
line names a net and one wire or via with its box, and every line must
stay as it was."""

import argparse
import re
import sys
from collections import defaultdict

LINE = re.compile(r"^(\S+)\t(?:none|(?:wire|via) \S+\t-?\d+ -?\d+ -?\d+ -?\d+)$")


def load(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise SystemExit(f"clock wires FAIL: {path} cannot be read: {error}")
    by_net = defaultdict(list)
    for number, line in enumerate(lines, 1):
        match = LINE.match(line)
        if not match:
            raise SystemExit(f"clock wires FAIL: {path} line {number} cannot be read: {line!r}")
        by_net[match.group(1)].append(line)
    if not by_net:
        raise SystemExit(f"clock wires FAIL: {path} holds no clock net")
    return by_net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    before = load(args.before)
    after = load(args.after)
    shapes = sum(len(lines) for lines in before.values())
    print(f"clock wires: {len(before)} nets and {shapes} wires and vias before the stage")
    failed = []
    for net in sorted(set(before) | set(after)):
        if net not in after:
            failed.append(f"{net} is no longer a clock net")
            continue
        if net not in before:
            failed.append(f"{net} is a new clock net")
            continue
        gone = sorted(set(before[net]) - set(after[net]))
        new = sorted(set(after[net]) - set(before[net]))
        if gone or new or len(before[net]) != len(after[net]):
            failed.append(f"{net}: {len(gone)} wires or vias removed and {len(new)} added"
                          + (f", first removed {gone[0].split(chr(9), 1)[1]!r}" if gone else "")
                          + (f", first added {new[0].split(chr(9), 1)[1]!r}" if new else ""))
    for line in failed[:20]:
        print(f"  {line}")
    if failed:
        print(f"clock wires FAIL: {len(failed)} of {len(before)} clock nets changed")
        return 1
    print(f"clock wires PASS: 0 of {len(before)} clock nets changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
