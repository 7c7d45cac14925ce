#!/usr/bin/env python3
"""Tabulate the global layer densities of edch_sic from the log of the kit's density deck."""

import argparse
import collections
import json
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
DENSITY = re.compile(r":\s+(\w+)\s+Density %\s*=\s*([\d.]+)%\s*(?:\[(.*)\])?\s*$")
AREA = re.compile(r":\s+(\w+)\s+Area\s*=\s*([\d.]+)")
TOTAL = re.compile(r":\s+Total Area\s*=\s*([\d.]+)")
LIMIT = re.compile(r"(Min|Max)\s*=\s*([\d.]+)%")
DONE = re.compile(r"density table completed in ([\d.]+) seconds")


def read_log(path):
    densities, areas, total, seconds = {}, {}, None, None
    with open(path, errors="replace") as log:
        for line in log:
            found = DENSITY.search(line)
            if found:
                limits = dict((kind, float(value)) for kind, value in LIMIT.findall(found.group(3) or ""))
                densities[found.group(1)] = (float(found.group(2)), limits.get("Min"), limits.get("Max"))
                continue
            found = TOTAL.search(line)
            if found:
                total = float(found.group(1))
                continue
            found = AREA.search(line)
            if found:
                areas[found.group(1)] = float(found.group(2))
                continue
            found = DONE.search(line)
            if found:
                seconds = float(found.group(1))
    return densities, areas, total, seconds


def report_windows(path):
    """The window ratio of every marker, by rule."""
    root = ElementTree.parse(path).getroot()
    items = root.find("items")
    windows = collections.defaultdict(list)
    for item in items.findall("item") if items is not None else []:
        rule = (item.findtext("category") or "").strip().strip("'")
        ratio = None
        for value in item.iter("value"):
            found = re.search(r"ratio_percent\s*:\s*([\d.]+)", value.text or "")
            if found:
                ratio = float(found.group(1))
        windows[rule].append(ratio)
    return windows


def judge(log_path, report_path):
    lines = []
    try:
        densities, areas, total, seconds = read_log(log_path)
    except OSError as error:
        return [f"FAIL density: {error}"]
    faults = []
    if seconds is None:
        faults.append("the deck did not reach its density table")
    if total is None:
        faults.append("no total area in the log")
    missing = [layer for layer in LAYERS if layer not in densities or layer not in areas]
    if missing:
        faults.append(f"no density for {' '.join(missing)}")
    try:
        windows = report_windows(report_path)
    except (OSError, ElementTree.ParseError) as error:
        faults.append(f"the marker database cannot be read ({error})")
        windows = {}
    if faults:
        return [f"FAIL density: {fault}" for fault in faults]

    lines.append(f"{'layer':<10} {'density':>8} {'minimum':>8} {'maximum':>8}  state")
    under, over = [], []
    for layer in LAYERS + [layer for layer in densities if layer not in LAYERS]:
        density, minimum, maximum = densities[layer]
        state = "within"
        if minimum is not None and density < minimum:
            state = "under minimum"
            under.append((layer, density, minimum))
        elif maximum is not None and density > maximum:
            state = "over maximum"
            over.append((layer, density, maximum))
        low = f"{minimum:.2f}%" if minimum is not None else "-"
        high = f"{maximum:.2f}%" if maximum is not None else "-"
        lines.append(f"{layer:<10} {density:>7.2f}% {low:>8} {high:>8}  {state}")
    lines.append("")
    lines.append(f"NOTE density: {total:.0f} um2 of layout, deck run in {seconds:.0f} s")
    for layer, density, minimum in under:
        lines.append(f"NOTE density: {layer} is {minimum - density:.2f} points under its minimum, "
                     f"{minimum / 100 * total - areas[layer]:.0f} um2 for the top's fill to add")
    for layer, density, maximum in over:
        lines.append(f"NOTE density: {layer} is {density - maximum:.2f} points over its maximum, "
                     "which fill cannot mend")
    for rule, ratios in sorted(windows.items()):
        known = [ratio for ratio in ratios if ratio is not None]
        plural = "s" if len(ratios) != 1 else ""
        if rule.endswith((".h", ".g2")) and known:
            lines.append(f"NOTE density: {rule}, {len(ratios)} window{plural} under the minimum, "
                         f"lowest {min(known):.2f}%")
        elif rule.endswith((".k", ".g3")) and known:
            lines.append(f"NOTE density: {rule}, {len(ratios)} window{plural} over the maximum, "
                         f"highest {max(known):.2f}%")
        elif not rule.endswith((".j", ".c", ".g")):
            lines.append(f"NOTE density: {rule}, {len(ratios)} marker{plural}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", nargs="?", help="the log of density.drc")
    parser.add_argument("--report", help="the marker database of density.drc")
    parser.add_argument("--case", help="a folder with case.json, a log and a report, which must make the check fail")
    args = parser.parse_args()

    if args.case:
        case = json.loads((Path(args.case) / "case.json").read_text())
        lines = judge(Path(args.case) / case["log"], Path(args.case) / case["report"])
        expected = [line for line in lines if re.search(case["expect"], line)]
        print("\n".join(expected))
        if expected and all(line.startswith("FAIL") for line in expected):
            print(f"PASS case {args.case}: the check fails as expected")
            return 0
        print(f"FAIL case {args.case}: no failure matches {case['expect']!r}")
        return 1
    if not args.log or not args.report:
        raise SystemExit("FAIL density: a log and a report are needed")
    lines = judge(args.log, args.report)
    print("\n".join(lines))
    return 1 if any(line.startswith("FAIL") for line in lines) else 0


if __name__ == "__main__":
    sys.exit(main())
