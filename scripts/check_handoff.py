#!/usr/bin/env python3
"""Hold the hand-off views of edch_sic to the routed layout and to each other."""

import argparse
import json
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typ", "fast")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;", re.M)


def netlist_ports(path):
    text = Path(path).read_text()
    head = text[:text.find("wire ")] if "wire " in text else text
    ports = {}
    for direction, msb, lsb, name in DECLARATION.findall(head):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        raise SystemExit(f"FAIL netlist: no port declarations in {path}")
    return ports


def die_area(path):
    with open(path) as layout:
        for line in layout:
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                x0, y0, x1, y1 = map(int, found.groups())
                return (x1 - x0) / 1000, (y1 - y0) / 1000
            if line.startswith("UNITS") and "1000" not in line:
                raise SystemExit(f"FAIL def: {path} is not in units of 1000 per micron")
    raise SystemExit(f"FAIL def: no DIEAREA in {path}")


def lef_macro(text):
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise SystemExit("FAIL lef: no SIZE")
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        use = re.search(r"USE\s+(\w+)", body)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        rects = [tuple(map(float, rect)) for rect in
                 re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", body)]
        pins[name] = {"use": use.group(1) if use else "SIGNAL",
                      "direction": direction.group(1).lower() if direction else "",
                      "rects": rects}
    return (float(size.group(1)), float(size.group(2))), pins


def edge_of(rects, width, height, tolerance=0.005):
    for x0, y0, x1, y1 in rects:
        if min(x0, x1) <= tolerance:
            return "west"
        if max(x0, x1) >= width - tolerance:
            return "east"
        if min(y0, y1) <= tolerance:
            return "south"
        if max(y0, y1) >= height - tolerance:
            return "north"
    return None


def first_value(group, table):
    found = re.search(table + r"\([^)]*\)\s*\{\s*values\(\s*\"([-\d.eE+]+)", group)
    return float(found.group(1)) if found else None


def clock_to_output(text, pin, clock):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise SystemExit(f"FAIL liberty: no pin {pin}")
    end = text.find("\n    pin(", start + 1)
    body = text[start:end if end > 0 else len(text)]
    arcs = {}
    for group in re.split(r"\btiming\(\)\s*\{", body)[1:]:
        if f'related_pin : "{clock}"' not in group or "rising_edge" not in group:
            continue
        delays = [first_value(group, "cell_rise"), first_value(group, "cell_fall")]
        if None in delays:
            raise SystemExit(f"FAIL liberty: an arc of {pin} from {clock} has no rise and fall delay")
        # the model marks its early arcs with an sdf_cond
        arcs["early" if "sdf_cond" in group else "late"] = max(delays)
    if set(arcs) != {"early", "late"}:
        raise SystemExit(f"FAIL liberty: {pin} lacks an early or a late arc from {clock}")
    return arcs


def apply_case(views, case):
    for edit in case["edits"]:
        view = edit["view"]
        if view not in views:
            raise SystemExit(f"FAIL case: no view {view}")
        changed, count = re.subn(edit["pattern"], edit["with"], views[view], count=1, flags=re.M)
        if not count:
            raise SystemExit(f"FAIL case: {edit['pattern']!r} matches nothing in {view}")
        views[view] = changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs=4, action="append", required=True, metavar=("MODE",) + CORNERS)
    parser.add_argument("--readback", nargs=4, action="append", required=True, metavar=("MODE",) + CORNERS)
    parser.add_argument("--probe", default="res_data[0]")
    parser.add_argument("--case", help="a folder with case.json, whose change must make the checks fail")
    args = parser.parse_args()

    ports = netlist_ports(args.netlist)
    modes = [group[0] for group in args.liberty]
    if modes != [group[0] for group in args.readback] or len(set(modes)) != len(modes):
        raise SystemExit("FAIL arguments: --liberty and --readback name different modes")
    views = {"lef": Path(args.lef).read_text()}
    for liberty, readback in zip(args.liberty, args.readback):
        for corner, liberty_path, readback_path in zip(CORNERS, liberty[1:], readback[1:]):
            views[f"liberty:{liberty[0]}:{corner}"] = Path(liberty_path).read_text()
            views[f"readback:{liberty[0]}:{corner}"] = Path(readback_path).read_text()
    case = None
    if args.case:
        case = json.loads((Path(args.case) / "case.json").read_text())
        apply_case(views, case)

    lines = []

    # abstract against the layout
    width, height = die_area(args.def_file)
    size, pins = lef_macro(views["lef"])
    if abs(size[0] - width) > 0.001 or abs(size[1] - height) > 0.001:
        lines.append(f"FAIL lef size: {size[0]} x {size[1]} um, the layout is {width} x {height} um")
    else:
        lines.append(f"PASS lef size: {width} x {height} um")
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(signals))
    extra = sorted(set(signals) - set(ports))
    turned = sorted(name for name in set(ports) & set(signals) if signals[name]["direction"] != ports[name])
    inside = sorted(name for name, pin in signals.items() if edge_of(pin["rects"], *size) is None)
    edges = {}
    for name, pin in signals.items():
        edge = edge_of(pin["rects"], *size)
        if edge:
            edges[edge] = edges.get(edge, 0) + 1
    for label, names in (("missing", missing), ("not a port", extra), ("direction", turned), ("off the edge", inside)):
        if names:
            lines.append(f"FAIL lef pins {label}: {len(names)}, {' '.join(names[:8])}")
    supplies = sorted(name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND"))
    if not any(line.startswith("FAIL lef pins") for line in lines):
        lines.append(f"PASS lef pins: {len(ports)} ports on the edge "
                     f"({', '.join(f'{edge} {count}' for edge, count in sorted(edges.items()))}), "
                     f"supplies {' '.join(supplies)}")

    for mode in modes:
        # timing models read back alone
        delays = {}
        for corner in CORNERS:
            read = readback_pins_text(views[f"readback:{mode}:{corner}"])
            bits = {name: direction for name, direction in read.items() if name in ports or "[" in name}
            missing = sorted(set(ports) - set(bits))
            turned = sorted(name for name in set(ports) & set(bits) if bits[name] != ports[name])
            extra = sorted(set(bits) - set(ports))
            if missing or turned or extra:
                lines.append(f"FAIL liberty {mode} {corner} pins: {len(missing)} missing, {len(turned)} turned, "
                             f"{len(extra)} unknown ({' '.join((missing + turned + extra)[:8])})")
            else:
                lines.append(f"PASS liberty {mode} {corner} pins: {len(ports)} ports read back")
            delays[corner] = clock_to_output(views[f"liberty:{mode}:{corner}"], args.probe, "clk")

        # clock-to-output falls from the slow to the fast corner
        figures = ", ".join(f"{corner} {delays[corner]['late']:.3f} ({delays[corner]['early']:.3f})"
                            for corner in CORNERS)
        ordered = all(delays["fast"][arc] < delays["typ"][arc] < delays["slow"][arc] for arc in ("early", "late"))
        verdict = "PASS" if ordered else "FAIL"
        lines.append(f"{verdict} clock-to-output {mode} {args.probe}: late (early) ns at zero clock slew and least "
                     f"load, {figures}")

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


def readback_pins_text(text):
    pins = {}
    for number, line in enumerate(text.splitlines(), start=1):
        fields = line.split()
        if len(fields) != 2:
            raise SystemExit(f"FAIL readback: line {number} is not understood")
        pins[fields[0]] = fields[1]
    if not pins:
        raise SystemExit("FAIL readback: no pins")
    return pins


if __name__ == "__main__":
    sys.exit(main())
