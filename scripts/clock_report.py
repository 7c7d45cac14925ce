#!/usr/bin/env python3
"""Hold the routed clock tree and the utilization of edch_sic to their limits."""

import argparse
import csv
import json
import math
import re
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import MASTERS, components, read_config, read_def, read_lef, setting  # noqa: E402
from floorplan import cell_counts, liberty_areas, scan_area  # noqa: E402

FILL = re.compile(r"sg13g2_(fill|decap)_\d+$")
COLUMNS = ["clock", "pin", "kind", "gated", "early_ns", "late_ns"]


def read_sinks(path):
    sinks = []
    with open(path, newline="") as table:
        reader = csv.DictReader(table, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            raise SystemExit(f"FAIL sinks: {path} has columns {reader.fieldnames}, not {COLUMNS}")
        for line, row in enumerate(reader, start=2):
            try:
                early, late = float(row["early_ns"]), float(row["late_ns"])
            except (TypeError, ValueError):
                raise SystemExit(f"FAIL sinks: {path} line {line} is not understood")
            if row["kind"] not in ("register", "macro") or row["gated"] not in ("0", "1"):
                raise SystemExit(f"FAIL sinks: {path} line {line} is not understood")
            sinks.append(dict(row, arrival=(early + late) / 2))
    return sinks


def apply_case(sinks, case):
    change = case["delay"]
    moved = [sink for sink in sinks if re.fullmatch(change["pin"], sink["pin"])]
    if not moved:
        raise SystemExit(f"FAIL case: no sink matches {change['pin']}")
    for sink in moved:
        sink["arrival"] += change["by_ns"]


def lef_row_height(lef):
    heights = {macro["size"][1] for macro in lef.values() if 0 < macro["size"][1] < 10}
    if not heights:
        raise SystemExit("FAIL lef: no standard cell height")
    return min(heights)


def judge_clock(lines, clock, sinks, max_insertion, max_skew):
    mine = [sink for sink in sinks if sink["clock"] == clock]
    if not mine:
        lines.append(f"FAIL {clock}: no sinks measured")
        return
    arrivals = [sink["arrival"] for sink in mine]
    registers = [sink["arrival"] for sink in mine if sink["kind"] == "register"]
    macros = [sink["arrival"] for sink in mine if sink["kind"] == "macro"]
    gated = sum(sink["gated"] == "1" for sink in mine)
    if not registers:
        lines.append(f"FAIL {clock}: no register among the sinks")
        return
    insertion = max(arrivals)
    skew = insertion - min(arrivals)
    summary = (f"{len(mine)} sinks ({len(macros)} macro pins, {gated} gated), insertion max {insertion:.3f} ns, "
               f"mean {statistics.fmean(arrivals):.3f} ns, register mean {statistics.fmean(registers):.3f} ns, "
               f"skew {skew:.3f} ns")
    faults = []
    if max_insertion is not None and insertion > max_insertion:
        faults.append(f"insertion {insertion:.3f} ns over {max_insertion} ns")
    if skew > max_skew:
        faults.append(f"skew {skew:.3f} ns over {max_skew} ns")
    lines.append(f"{'FAIL' if faults else 'PASS'} {clock}: {summary}" + (f" ({'; '.join(faults)})" if faults else ""))
    if macros:
        offset = statistics.fmean(macros) - statistics.fmean(registers)
        lines.append(f"NOTE {clock}: macro clock pins {offset:+.3f} ns from the register mean "
                     f"({min(macros) - statistics.fmean(registers):+.3f} to {max(macros) - statistics.fmean(registers):+.3f})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sinks", required=True, help="clock arrival at every sink, from flow/clock_measure.tcl")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", nargs="+", required=True, help="flow settings, later files overriding earlier ones")
    parser.add_argument("--floorplan", required=True, help="the make include written by flow/floorplan.py")
    parser.add_argument("--netlist", required=True, help="the synthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--max-insertion", type=float, default=2.7)
    parser.add_argument("--max-skew", type=float, default=0.6)
    parser.add_argument("--case", help="a folder with case.json, whose change must make the checks fail")
    args = parser.parse_args()

    sinks = read_sinks(args.sinks)
    case = None
    if args.case:
        case = json.loads((Path(args.case) / "case.json").read_text())
        apply_case(sinks, case)

    lines = []
    judge_clock(lines, "clk", sinks, args.max_insertion, args.max_skew)
    judge_clock(lines, "clk_smp", sinks, None, args.max_skew)

    # utilization as the floorplan counts it, on the routed core
    config = {}
    for path in args.config:
        config.update(read_config(path))
    config.update(read_config(args.floorplan))
    design = read_def(Path(args.def_file).read_text())
    dbu = design["dbu"]
    rows = design["rows"]
    if not rows:
        raise SystemExit("FAIL def: the layout has no rows")
    lef = read_lef(args.lef)
    row_height = lef_row_height(lef)
    x0 = min(row[0] for row in rows) / dbu
    y0 = min(row[1] for row in rows) / dbu
    x1 = max(row[0] + row[3] * row[5] for row in rows) / dbu
    y1 = max(row[1] for row in rows) / dbu + row_height
    core = (x1 - x0) * (y1 - y0)
    twins = dict(pair.split(":") for pair in setting(config, "SCAN_TWINS").split())
    cells, macro_area = scan_area(cell_counts(args.netlist), liberty_areas(args.liberty), twins,
                                  set(MASTERS.values()))
    target = setting(config, "FLOORPLAN_UTILIZATION", float)
    utilization = (cells + macro_area) / core
    summary = (f"scan netlist {cells:.0f} um2 and macros {macro_area:.0f} um2 fill {100 * utilization:.2f}% "
               f"of the {x1 - x0:.2f} x {y1 - y0:.2f} um core")
    if config.get("FLOORPLAN_UTILIZATION_RULE") == "at_least":
        if utilization < target:
            lines.append(f"FAIL utilization: {summary}, target at least {100 * target:.0f}%")
        else:
            lines.append(f"PASS utilization: {summary}, target at least {100 * target:.0f}%")
    elif abs(utilization - target) > 0.01:
        lines.append(f"FAIL utilization: {summary}, target {100 * target:.0f}% within 1 point")
    else:
        lines.append(f"PASS utilization: {summary}")

    placed = components(design)
    missing = sorted({master for master, _ in placed.values() if master not in lef})
    if missing:
        raise SystemExit(f"FAIL def: no LEF size for {' '.join(missing)}")
    final_cells = sum(math.prod(lef[master]["size"]) for master, _ in placed.values()
                      if master not in MASTERS.values() and not FILL.match(master))
    final_macros = sum(math.prod(lef[master]["size"]) for master, _ in placed.values() if master in MASTERS.values())
    lines.append(f"NOTE final cells {final_cells:.0f} um2 and macros {final_macros:.0f} um2 fill "
                 f"{100 * (final_cells + final_macros) / core:.2f}% of the core (fill cells aside)")

    if case is not None:
        expected = [line for line in lines if re.search(case["expect"], line)]
        print("\n".join(expected))
        if expected and all(line.startswith("FAIL") for line in expected):
            print(f"PASS case {args.case}: the checks fail as expected")
            return 0
        print(f"FAIL case {args.case}: no failure matches {case['expect']!r}")
        return 1
    print("\n".join(lines))
    return 1 if any(line.startswith("FAIL") for line in lines) else 0


if __name__ == "__main__":
    sys.exit(main())
