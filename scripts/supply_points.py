#!/usr/bin/env python3
"""Feed points of edch_sic's supply from the top level's TopMetal2 straps.

The top level crosses the block with horizontal TopMetal2 straps and joins
them to the block's vertical TopMetal1 straps of the same net by via arrays
at every crossing. Each crossing is one feed point, at the centre of the
overlap, on TopMetal1.
"""

import argparse
import re
import sys

STRAP = re.compile(r"TopMetal1 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")


def block_straps(def_path):
    straps = {}
    net = None
    units = None
    in_nets = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                in_nets = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_nets:
                name = re.match(r"\s*- (\S+)", line)
                if name:
                    net = name.group(1)
                for width, x1, y1, x2, y2 in STRAP.findall(line):
                    x2 = x1 if x2 == "*" else x2
                    if x1 != x2:
                        sys.exit(f"supply_points: TopMetal1 strap of {net} is not vertical")
                    y2 = y1 if y2 == "*" else y2
                    straps.setdefault(net, []).append(
                        (int(x1) / units, min(int(y1), int(y2)) / units, max(int(y1), int(y2)) / units))
    if units is None:
        sys.exit("supply_points: no UNITS line in the DEF")
    return straps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("--pitch", type=float, required=True, help="TopMetal2 pitch of one net, um")
    parser.add_argument("--width", type=float, required=True, help="TopMetal2 strap width, um")
    parser.add_argument("--offset", type=float, nargs=2, required=True, metavar=("VDD", "VSS"),
                        help="centre of each net's first strap above the block's bottom edge, um")
    parser.add_argument("--height", type=float, required=True, help="block height, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    straps = block_straps(args.def_path)
    lines = ["# written by scripts/supply_points.py from the routed DEF and the top level's",
             f"# TopMetal2 straps: {args.width:g} um wide, each net every {args.pitch:g} um,",
             f"# first VDD strap at {args.offset[0]:g} um and first VSS strap at {args.offset[1]:g} um",
             "[power]"]
    for net, offset in zip(("VDD", "VSS"), args.offset):
        if net not in straps:
            sys.exit(f"supply_points: no TopMetal1 straps on {net}")
        rows = []
        y = offset
        while y + args.width / 2 <= args.height:
            rows.append(y)
            y += args.pitch
        points = [(x, y) for x, bottom, top in sorted(straps[net]) for y in rows if bottom <= y <= top]
        if not points:
            sys.exit(f"supply_points: no crossing on {net}")
        print(f"supply_points: {net} {len(straps[net])} straps x {len(rows)} rows, {len(points)} points")
        body = ",\n  ".join(f'["TopMetal1", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"sources.{net} = [\n  {body},\n]")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
