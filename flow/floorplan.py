#!/usr/bin/env python3
"""Write the frozen outline of edch_sic and the starting utilization of a synthesized netlist,
with every flop counted as its scan twin."""

import argparse
import collections
import re
import sys

SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
GRID = 0.005

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.M)
CELL = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
AREA = re.compile(r"\barea\s*:\s*([\d.eE+-]+)")


def liberty_areas(paths):
    areas = {}
    for path in paths:
        text = open(path, errors="replace").read()
        for match in CELL.finditer(text):
            area = AREA.search(text, match.end(), match.end() + 2000)
            if area is None:
                sys.exit(f"floorplan: no area for cell {match.group(1)} in {path}")
            areas.setdefault(match.group(1), float(area.group(1)))
    return areas


def cell_counts(netlist):
    text = open(netlist, errors="replace").read()
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    return collections.Counter(kind for kind, _ in INSTANCE.findall(text) if kind not in keywords)


def scan_area(counts, areas, twins, macros):
    cells = macros_area = 0.0
    missing = sorted(kind for kind in counts if kind not in areas)
    if missing:
        sys.exit(f"floorplan: cells without Liberty area: {' '.join(missing)}")
    for kind, count in counts.items():
        if kind in macros:
            macros_area += count * areas[kind]
        else:
            cells += count * areas[twins.get(kind, kind)]
    return cells, macros_area


def snap(value, step):
    return round(round(value / step) * step, 3)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macros", nargs="+", required=True)
    parser.add_argument("--twins", nargs="+", required=True, help="plain:scan cell pairs")
    parser.add_argument("--core", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--margin", type=float, nargs=2, required=True, metavar=("X", "Y"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    twins = dict(pair.split(":") for pair in args.twins)
    counts = cell_counts(args.netlist)
    cells, macros = scan_area(counts, liberty_areas(args.liberty), twins, set(args.macros))
    if not macros:
        sys.exit("floorplan: the netlist holds none of the macros")

    width, height = args.core
    if snap(width, SITE_WIDTH) != width or snap(height, ROW_HEIGHT) != height:
        sys.exit(f"floorplan: core {width} x {height} um is off the site grid")
    margin_x, margin_y = args.margin
    die = (0, 0, snap(width + 2 * margin_x, GRID), snap(height + 2 * margin_y, GRID))
    core = (margin_x, margin_y, snap(margin_x + width, GRID), snap(margin_y + height, GRID))
    utilization = (cells + macros) / (width * height)

    flops = sum(count for kind, count in counts.items() if kind in twins)
    print(f"floorplan: {sum(counts.values())} instances, {flops} flops swapped to scan twins")
    print(f"floorplan: cells {cells / 1e6:.4f} mm2, macros {macros / 1e6:.4f} mm2")
    print(f"floorplan: core {width:.2f} x {height:.2f} um, utilization {100 * utilization:.2f}%")

    with open(args.out, "w") as out:
        out.write(f"# written by flow/floorplan.py from {args.netlist}\n")
        out.write(f"export DIE_AREA = {' '.join(f'{v:g}' for v in die)}\n")
        out.write(f"export CORE_AREA = {' '.join(f'{v:g}' for v in core)}\n")
        out.write(f"export FLOORPLAN_CELL_AREA = {cells:.3f}\n")
        out.write(f"export FLOORPLAN_MACRO_AREA = {macros:.3f}\n")


if __name__ == "__main__":
    main()
