#!/usr/bin/env python3
"""List the markers of the strict antenna deck on edch_sic, with the pin and net behind each."""

import argparse
import collections
import json
import math
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import components, nets, oriented_box, pins, read_def, read_lef, transform  # noqa: E402

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_KEYS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_KEYS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]

# rule: (layer, property holding the cumulative ratio)
RULES = {"Ant.a": ("GatPoly", None), "Ant.c": ("Cont", None), "Ant.g": ("Activ", None),
         "Ant.h": ("Activ", None), "Ant.i": ("Activ", None)}
for metal, key in zip(METALS, METAL_KEYS):
    RULES[f"Ant.b_{metal}"] = (metal, key)
    RULES[f"Ant.e_{metal}"] = (metal, key)
for via, key in zip(VIAS, VIA_KEYS):
    RULES[f"Ant.d_{via}"] = (via, key)
    RULES[f"Ant.f_{via}"] = (via, key)

# signoff help closing (ihp-sg13g2) lets a metal ratio up to 220 stand
# against its limit of 200; the check still fails above the limit
ALLOWANCE = 1.1
MACRO = re.compile(r"u_\w+\.u_macro$")
PROPERTY = re.compile(r"\[#(\w+)\]\s+\w+:\s*(\S+)$")
SHAPE = re.compile(r"(polygon|box|path|edge|edge-pair|text):\s*(.*)$")


class ReportError(Exception):
    pass


# report

def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ReportError(f"{path} cannot be read ({error})")
    if root.tag != "report-database":
        raise ReportError(f"{path} is not a marker database")
    top = (root.findtext("top-cell") or "").strip()
    categories = {}
    listed = root.find("categories")
    for category in listed.iter("category") if listed is not None else []:
        name = (category.findtext("name") or "").strip().strip("'")
        limit = re.search(r"(\d+(?:\.\d+)?)\.?\s*$", category.findtext("description") or "")
        categories[name] = float(limit.group(1)) if limit else None
    items_node = root.find("items")
    if items_node is None or not categories:
        raise ReportError(f"{path} has no categories or no item list")

    markers = []
    for index, item in enumerate(items_node.findall("item"), start=1):
        rule = (item.findtext("category") or "").strip().strip("'")
        cell = (item.findtext("cell") or "").strip()
        shape, properties = None, {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            found = PROPERTY.match(text)
            if found:
                try:
                    properties[found.group(1)] = float(found.group(2))
                except ValueError:
                    raise ReportError(f"item {index}: property {text!r} is not a number")
                continue
            found = SHAPE.match(text)
            if found and shape is None:
                numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", found.group(2))]
                if len(numbers) < 2:
                    raise ReportError(f"item {index}: shape {text!r} has no coordinates")
                xs, ys = numbers[0::2], numbers[1::2]
                shape = (min(xs), min(ys), max(xs), max(ys))
        if shape is None:
            raise ReportError(f"item {index} ({rule}) has no shape")
        markers.append({"rule": rule, "cell": cell, "box": shape, "properties": properties})
    return top, categories, markers


# layout

class Layout:
    def __init__(self, def_path, lef_paths):
        design = read_def(Path(def_path).read_text())
        self.dbu = design["dbu"]
        self.lef = read_lef(lef_paths)
        self.placed = components(design)
        self.connections = collections.defaultdict(list)
        self.net_of = {}
        for net, members in nets(design).items():
            for instance, pin in members:
                self.connections[net].append((instance, pin))
                self.net_of[(instance, pin)] = net
        self.ports = {name: shapes for name, shapes in pins(design).items()
                      if shapes and shapes[0][3] == "SIGNAL"}
        self.bins = collections.defaultdict(list)
        self.bin_size = 20.0
        for name, (master, place) in self.placed.items():
            if place is None or master not in self.lef:
                continue
            width, height = self.lef[master]["size"]
            x, y = place[1] / self.dbu, place[2] / self.dbu
            box = oriented_box(x, y, width, height, place[3])
            for column in range(int(box[0] // self.bin_size), int(box[2] // self.bin_size) + 1):
                for row in range(int(box[1] // self.bin_size), int(box[3] // self.bin_size) + 1):
                    self.bins[(column, row)].append((name, box))

    def instance_at(self, x, y):
        hits = [(name, box) for name, box in self.bins.get((int(x // self.bin_size), int(y // self.bin_size)), [])
                if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
        # a macro is preferred; among cells the smallest holding the point
        hits.sort(key=lambda hit: (not MACRO.search(hit[0]), (hit[1][2] - hit[1][0]) * (hit[1][3] - hit[1][1])))
        return hits[0][0] if hits else None

    def nearest_pins(self, instance, x, y):
        """Connected input pins of an instance by distance from a point."""
        master, place = self.placed[instance]
        macro = self.lef[master]
        width, height = macro["size"]
        ox, oy, orient = place[1] / self.dbu, place[2] / self.dbu, place[3]
        nearest = {}
        for pin, (direction, rects) in macro["pins"].items():
            if direction != "INPUT" or (instance, pin) not in self.net_of:
                continue
            for rect in rects:
                moved = transform(rect, width, height, orient)
                if moved is None:
                    continue
                dx = max(moved[0] + ox - x, 0.0, x - moved[2] - ox)
                dy = max(moved[1] + oy - y, 0.0, y - moved[3] - oy)
                nearest[pin] = min(nearest.get(pin, math.inf), math.hypot(dx, dy))
        return sorted((distance, pin) for pin, distance in nearest.items())

    def reach(self, net):
        macros = [f"{instance}/{pin}" for instance, pin in self.connections.get(net, [])
                  if MACRO.search(instance)]
        ports = [pin for instance, pin in self.connections.get(net, []) if instance == "PIN"]
        return macros, ports


def describe(layout, marker):
    x = (marker["box"][0] + marker["box"][2]) / 2
    y = (marker["box"][1] + marker["box"][3]) / 2
    if marker["cell"] != marker["top"]:
        return f"({x:.2f}, {y:.2f}) in every placement of cell {marker['cell']}", None
    where = f"({x:.2f}, {y:.2f})"
    instance = layout.instance_at(x, y)
    if instance is None:
        return where, "no instance under the marker"
    found = layout.nearest_pins(instance, x, y)
    if not found:
        return where, f"in {instance}, no connected input pin"
    distance, pin = found[0]
    net = layout.net_of[(instance, pin)]
    macros, ports = layout.reach(net)
    text = f"nearest input pin {instance}/{pin} ({distance:.1f} um), net {net}"
    # the gate may belong to a neighbouring pin of the same cell
    close = [other for gap, other in found[1:] if gap < distance + 0.5]
    if close:
        text += f", or pin {' '.join(close)} of the same instance"
    others = [macro for macro in macros if macro != f"{instance}/{pin}"]
    if others:
        text += f", SRAM pins {' '.join(others[:4])}" + (" ..." if len(others) > 4 else "")
    if ports:
        text += f", port {' '.join(ports)}"
    return where, text


def judge(report_path, layout):
    lines = []
    try:
        top, categories, markers = read_report(report_path)
    except ReportError as error:
        return [f"FAIL report: {error}"]
    missing = sorted(set(RULES) - set(categories))
    if missing:
        lines.append(f"FAIL report: the deck wrote no category for {' '.join(missing)}")
    plural = "s" if len(markers) != 1 else ""
    lines.append(f"NOTE report: {report_path}, top cell {top or 'not named'}, {len(markers)} marker{plural}")

    worst = {}
    counts = collections.Counter()
    failed = set()
    for marker in markers:
        marker["top"] = top
        rule = marker["rule"]
        counts[rule] += 1
        layer, key = RULES.get(rule, ("unknown", None))
        limit = categories.get(rule)
        where, pin = describe(layout, marker)
        ratio = marker["properties"].get(key) if key else None
        text = f"{rule} on {layer} at {where}"
        if ratio is None:
            verdict = "FAIL"
            text += ", no ratio in the report"
        else:
            text += f", ratio {ratio:.1f}"
            if limit is None:
                verdict = "FAIL"
                text += ", no limit in the report"
            elif ratio > limit:
                verdict = "FAIL"
                text += f" over {limit:g}"
                if ratio <= limit * ALLOWANCE:
                    text += f" (within the {limit * ALLOWANCE:g} that may stand)"
            else:
                verdict = "NOTE"
                text += f" at the limit of {limit:g}"
            if ratio > worst.get(rule, -1.0):
                worst[rule] = ratio
        if pin:
            text += f"; {pin}"
        if verdict == "FAIL":
            failed.add(rule)
        lines.append(f"{verdict} marker {text}")

    for rule in sorted(counts):
        limit = categories.get(rule)
        figure = f"worst ratio {worst[rule]:.1f}" if rule in worst else "no ratio"
        against = f" against {limit:g}" if limit is not None and rule in worst else ""
        verdict = "FAIL" if rule in failed else "NOTE"
        plural = "s" if counts[rule] != 1 else ""
        lines.append(f"{verdict} {rule}: {counts[rule]} marker{plural}, {figure}{against}")
    clean = [rule for rule in RULES if rule in categories and rule not in counts]
    lines.append(f"PASS antenna: no marker in {len(clean)} of {len(RULES)} rules")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", help="the marker database of the strict deck")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF, for pins and nets")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--case", help="a folder with case.json and its own report, which must make the check fail")
    args = parser.parse_args()

    case = None
    report = args.report
    if args.case:
        case = json.loads((Path(args.case) / "case.json").read_text())
        report = str(Path(args.case) / case["report"])
    if report is None:
        raise SystemExit("FAIL report: none given")
    layout = Layout(args.def_file, args.lef)
    lines = judge(report, layout)

    if case is not None:
        expected = [line for line in lines if re.search(case["expect"], line)]
        print("\n".join(expected))
        if expected and all(line.startswith("FAIL") for line in expected):
            print(f"PASS case {args.case}: the check fails as expected")
            return 0
        print(f"FAIL case {args.case}: no failure matches {case['expect']!r}")
        return 1
    print("\n".join(lines))
    return 1 if any(line.startswith("FAIL") for line in lines) else 0


if __name__ == "__main__":
    sys.exit(main())
