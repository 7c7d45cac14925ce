#!/usr/bin/env python3
"""Checks the pool of spare cells in a final DEF: modules, cells, places,
reach and connections. Prints a PASS or FAIL line for each check and exits
with 1 if any fails or cannot be made."""
import argparse
import collections
import json
import math
import re
import sys
from pathlib import Path

SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACE = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
ROW = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+\d+\s*;", re.M)
BLOCKAGE = re.compile(r"-\s+PLACEMENT(?:\s+\+\s+(SOFT|PARTIAL\s+\S+))?\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                      r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class Results:
    def __init__(self):
        self.lines = []

    def check(self, name, faults, passed):
        if faults:
            shown = "; ".join(faults[:6]) + (f"; and {len(faults) - 6} more" if len(faults) > 6 else "")
            self.lines.append(f"FAIL {name}: {shown}")
        else:
            self.lines.append(f"PASS {name}: {passed}")

    def failed(self):
        return any(line.startswith("FAIL") for line in self.lines)


def section(text, name):
    found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}\s*$", text, re.S | re.M)
    if not found:
        raise ValueError(f"the DEF has no {name} section")
    return found.group(1)


def statements(body):
    return [part.strip() for part in body.split(";") if part.strip().startswith("-")]


def read_def(text):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not units:
        raise ValueError("the DEF gives no units")
    components = {}
    for statement in statements(section(text, "COMPONENTS")):
        found = COMPONENT.match(statement)
        if not found:
            raise ValueError(f"unread component: {statement[:80]}")
        place = PLACE.search(found.group(3))
        components[found.group(1)] = {
            "master": found.group(2),
            "place": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
        }
    nets = {}
    for statement in statements(section(text, "NETS")):
        name, _, rest = statement[1:].strip().partition(" ")
        head = rest.split(" + ", 1)[0]
        use = re.search(r"\+\s+USE\s+(\w+)", rest)
        nets[name] = {"pins": CONNECTION.findall(head), "use": use.group(1) if use else "SIGNAL"}
    special = section(text, "SPECIALNETS")
    rows = [tuple(int(value) if value.lstrip("-").isdigit() else value for value in row)
            for row in ROW.findall(text)]
    if not rows:
        raise ValueError("the DEF has no rows")
    blockages = [(kind or "hard", *map(int, box)) for kind, *box in BLOCKAGE.findall(section(text, "BLOCKAGES"))] \
        if re.search(r"^BLOCKAGES", text, re.M) else []
    return {"dbu": int(units.group(1)), "components": components, "nets": nets, "special": special,
            "rows": rows, "blockages": blockages}


def read_lef(paths):
    macros = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = macros.setdefault(words[1], {"class": None, "size": None, "pins": {}})
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] in macros:
                macro = pin = None
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = macro["pins"].setdefault(words[1], {"direction": None, "use": "SIGNAL"})
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] in macro["pins"]:
                pin = None
    return macros


def read_cells(text):
    cells = []
    for entry in text.split():
        function, master, count = entry.split(":")
        cells += [(function, copy, master) for copy in range(int(count))]
    return cells


def box(component, lef, dbu):
    x, y = component["place"]
    width, height = lef[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + round(width * dbu), y + round(height * dbu)


def apply_case(text, case):
    """The change of a case folder, made to the DEF's text."""
    change = case["change"]
    kind = change["kind"]
    if kind == "connect_output":
        pattern = re.compile(rf"^(\s*-\s+{re.escape(change['net'])}\s)", re.M)
        text, count = pattern.subn(lambda m: f"{m.group(1)}( {change['component']} {change['pin']} ) ", text, 1)
    elif kind == "remove_module":
        prefix = f"spare_{change['module']}_"
        text, count = re.subn(rf"^\s*-\s+{prefix}\S+\s+\S+\s+\+[^;]*;\n", "", text, flags=re.M)
        text, nets = re.subn(rf"^\s*-\s+{prefix}low\s[^;]*;\n", "", text, flags=re.M)
        count = count if nets == 1 else 0
    elif kind == "disconnect_pin":
        pattern = re.compile(rf"\(\s*{re.escape(change['component'])}\s+{re.escape(change['pin'])}\s*\)\s*")
        text, count = pattern.subn("", text, 1)
    elif kind == "clock_pin":
        pattern = re.compile(rf"\(\s*{re.escape(change['component'])}\s+{re.escape(change['pin'])}\s*\)\s*")
        text, count = pattern.subn("", text, 1)
        clock = re.search(r"^\s*-\s+(\S+)\s[^;]*?\+\s+USE\s+CLOCK", section(text, "NETS"), re.M)
        if count and clock:
            pattern = re.compile(rf"^(\s*-\s+{re.escape(clock.group(1))}\s)", re.M)
            text, count = pattern.subn(lambda m: f"{m.group(1)}( {change['component']} {change['pin']} ) ", text, 1)
        else:
            count = 0
    elif kind == "move":
        pattern = re.compile(rf"(-\s+{re.escape(change['component'])}\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+)(-?\d+)")
        text, count = pattern.subn(lambda m: f"{m.group(1)}{int(m.group(2)) + change['by'][0]}{m.group(3)}"
                                   f"{int(m.group(4)) + change['by'][1]}", text, 1)
    else:
        raise ValueError(f"unknown case change {kind}")
    if count < 1:
        raise ValueError(f"the case change {kind} found nothing to change")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cells", required=True, help="the module as FUNCTION:MASTER:COUNT words")
    parser.add_argument("--modules", required=True, help="the pool stage's table of modules")
    parser.add_argument("--reach", type=float, required=True, help="largest distance in um from a cell to a module")
    parser.add_argument("--scan-chains", help="the chain order of the layout, which must name no spare flop")
    parser.add_argument("--case", help="a folder with case.json, whose change is made to the DEF first")
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    if args.case:
        text = apply_case(text, json.loads((Path(args.case) / "case.json").read_text()))
    design = read_def(text)
    lef = read_lef(args.lef)
    dbu = design["dbu"]
    module_cells = read_cells(args.cells)
    results = Results()

    # modules and their cells by type
    components = design["components"]
    unknown = [name for name in components if components[name]["master"] not in lef]
    if unknown:
        raise ValueError(f"{len(unknown)} components have no LEF macro, such as {unknown[0]}")
    modules = collections.defaultdict(dict)
    faults = []
    for name, component in components.items():
        if not name.startswith("spare_"):
            continue
        found = SPARE.match(name)
        if not found:
            faults.append(f"{name} is not named spare_<module>_<function>_<copy>")
            continue
        modules[int(found.group(1))][(found.group(2), int(found.group(3)))] = name
    planned = [line.split("\t") for line in Path(args.modules).read_text().splitlines()[1:] if line.strip()]
    if not planned:
        raise ValueError(f"{args.modules} lists no module")
    expected = {(function, copy): master for function, copy, master in module_cells}
    for index in range(len(planned)):
        if planned[index][0] != f"spare_{index}":
            raise ValueError(f"{args.modules} line {index + 2} names {planned[index][0]}, not spare_{index}")
        if index not in modules:
            faults.append(f"module spare_{index} is missing")
            continue
        for key, master in expected.items():
            name = modules[index].get(key)
            if name is None:
                faults.append(f"spare_{index} has no {key[0]}_{key[1]}")
            elif components[name]["master"] != master:
                faults.append(f"{name} is {components[name]['master']}, not {master}")
        for key in set(modules[index]) - set(expected):
            faults.append(f"{modules[index][key]} is not a cell of the module")
    for index in sorted(set(modules) - set(range(len(planned)))):
        faults.append(f"module spare_{index} is not in {args.modules}")
    by_type = collections.Counter(components[name]["master"] for cells in modules.values() for name in cells.values())
    results.check("modules", faults, f"{len(modules)} modules of {len(module_cells)} cells, "
                  + ", ".join(f"{count} {master}" for master, count in sorted(by_type.items())))

    # the flop is the design's own scan flop
    flop_masters = collections.Counter(component["master"] for name, component in components.items()
                                       if not name.startswith("spare_") and "SCD" in lef[component["master"]]["pins"])
    spare_flops = {master for function, copy, master in module_cells if "SCD" in lef[master]["pins"]}
    faults = []
    if not flop_masters:
        faults.append("the design has no scan flop")
    elif spare_flops != {flop_masters.most_common(1)[0][0]}:
        faults.append(f"the module's flop is {', '.join(sorted(spare_flops)) or 'missing'}, "
                      f"the design's is {flop_masters.most_common(1)[0][0]}")
    results.check("flop type", faults, f"{', '.join(sorted(spare_flops))}, as {flop_masters.most_common(1)[0][1]} "
                  f"of the design's {sum(flop_masters.values())} scan flops" if flop_masters else "")

    # places: on a row's sites in its orientation, clear of macros and blockages
    spares = [name for cells in modules.values() for name in cells.values()]
    macros = [box(component, lef, dbu) for component in components.values()
              if lef[component["master"]]["class"] == "BLOCK" and component["place"]]
    rows = {}
    for x, y, orient, count, step in design["rows"]:
        rows.setdefault(y, []).append((x, x + count * step, step, orient))
    faults = []
    for name in spares:
        component = components[name]
        if component["place"] is None:
            faults.append(f"{name} is not placed")
            continue
        x0, y0, x1, y1 = box(component, lef, dbu)
        fits = [row for row in rows.get(y0, []) if row[0] <= x0 and x1 <= row[1]]
        if not fits:
            faults.append(f"{name} at ({x0}, {y0}) lies in no row")
        elif (x0 - fits[0][0]) % fits[0][2]:
            faults.append(f"{name} at ({x0}, {y0}) is off the site grid")
        elif component["orient"] != fits[0][3]:
            faults.append(f"{name} is {component['orient']} in a row of {fits[0][3]}")
        for kind, bx0, by0, bx1, by1 in design["blockages"]:
            if x0 < bx1 and bx0 < x1 and y0 < by1 and by0 < y1:
                faults.append(f"{name} overlaps a {kind.split()[0].lower()} placement blockage")
        for mx0, my0, mx1, my1 in macros:
            if x0 < mx1 and mx0 < x1 and y0 < my1 and my0 < y1:
                faults.append(f"{name} overlaps a macro")
    results.check("places", faults, f"{len(spares)} cells on row sites in the rows' orientation, "
                  "clear of macros and placement blockages")

    # every standard cell within reach of a module
    centres = {}
    for index, cells in modules.items():
        points = []
        for name in cells.values():
            if components[name]["place"]:
                x0, y0, x1, y1 = box(components[name], lef, dbu)
                points.append(((x0 + x1) / 2, (y0 + y1) / 2))
        if points:
            centres[index] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    reach = args.reach * dbu
    buckets = collections.defaultdict(list)
    for index, (x, y) in centres.items():
        buckets[(int(x // reach), int(y // reach))].append((x, y))
    farthest, farthest_cell, counted = 0.0, None, 0
    for name, component in components.items():
        macro = lef[component["master"]]
        if name.startswith("spare_") or not macro["class"].startswith("CORE") or macro["class"] == "CORE SPACER" \
                or component["place"] is None:
            continue
        x0, y0, x1, y1 = box(component, lef, dbu)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        bx, by = int(x // reach), int(y // reach)
        near = [math.hypot(x - cx, y - cy) for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                for cx, cy in buckets.get((bx + dx, by + dy), [])]
        distance = min(near) if near and min(near) <= reach else \
            min((math.hypot(x - cx, y - cy) for cx, cy in centres.values()), default=math.inf)
        counted += 1
        if distance > farthest:
            farthest, farthest_cell = distance, name
    faults = []
    if not counted:
        faults.append("the layout has no standard cell")
    elif farthest > reach:
        faults.append(f"{farthest_cell} lies {farthest / dbu:.2f} um from the nearest module, over {args.reach:g} um")
    results.check("reach", faults, f"every one of {counted} standard cells within {farthest / dbu:.2f} um of a module "
                  f"({farthest_cell}), at most {args.reach:g} um")

    # connections: inputs on the module's tie net, no output on any net
    on_net = collections.defaultdict(list)
    for net, data in design["nets"].items():
        for instance, pin in data["pins"]:
            on_net[(instance, pin)].append(net)
    tie = [(function, copy) for function, copy, master in module_cells
           if all(p["direction"] == "OUTPUT" for p in lef[master]["pins"].values() if p["use"] == "SIGNAL")]
    faults = []
    if len(tie) != 1:
        faults.append(f"the module has {len(tie)} tie cells")
    inputs = outputs = 0
    clock_faults = []
    for index, cells in sorted(modules.items()):
        tie_name = cells.get(tie[0]) if len(tie) == 1 else None
        tie_nets = set()
        if tie_name:
            for pin, data in lef[components[tie_name]["master"]]["pins"].items():
                if data["use"] == "SIGNAL":
                    tie_nets.update(on_net.get((tie_name, pin), []))
        if len(tie_nets) != 1:
            faults.append(f"spare_{index} has {len(tie_nets)} tie nets")
            continue
        tie_net = next(iter(tie_nets))
        for instance, pin in design["nets"][tie_net]["pins"]:
            if instance == "PIN" or not instance.startswith(f"spare_{index}_"):
                faults.append(f"{instance}/{pin} is on the tie net {tie_net} of spare_{index}")
        if design["nets"][tie_net]["use"] != "SIGNAL":
            clock_faults.append(f"the tie net {tie_net} is a {design['nets'][tie_net]['use'].lower()} net")
        for key, name in cells.items():
            for pin, data in lef[components[name]["master"]]["pins"].items():
                if data["use"] not in ("SIGNAL", "CLOCK"):
                    continue
                nets = on_net.get((name, pin), [])
                if name == tie_name:
                    continue
                if data["direction"] == "OUTPUT":
                    outputs += 1
                    if nets:
                        faults.append(f"output {name}/{pin} is on {', '.join(nets)}")
                else:
                    inputs += 1
                    if nets != [tie_net]:
                        faults.append(f"input {name}/{pin} is on {', '.join(nets) or 'no net'}, "
                                      f"not the tie net {tie_net}")
    results.check("connections", faults, f"{inputs} inputs each on its module's tie net, {outputs} outputs "
                  "on no net, tie nets with nothing else")

    # supplies by the wildcard connections of the special nets
    faults = []
    supplies = {pin for pin, data in lef[module_cells[0][2]]["pins"].items() if data["use"] in ("POWER", "GROUND")}
    for pin in sorted(supplies):
        if not re.search(rf"\(\s*\*\s+{re.escape(pin)}\s*\)", design["special"]):
            faults.append(f"no special net joins every {pin} pin")
    results.check("supplies", faults, " and ".join(f"( * {pin} )" for pin in sorted(supplies)))

    # the flops: clock pin on a tie net, on no scan chain
    flop_pins = {pin for master in spare_flops for pin in lef[master]["pins"]}
    flops = [name for cells in modules.values() for name in cells.values()
             if components[name]["master"] in spare_flops]
    for name in flops:
        for pin in ("CLK", "SCD", "SCE"):
            for net in on_net.get((name, pin), []):
                if design["nets"][net]["use"] == "CLOCK":
                    clock_faults.append(f"{name}/{pin} is on the clock net {net}")
                drivers = [(instance, other) for instance, other in design["nets"][net]["pins"]
                           if instance != "PIN" and instance in components
                           and lef[components[instance]["master"]]["pins"].get(other, {}).get("direction") == "OUTPUT"]
                if not drivers or any(not instance.startswith("spare_") for instance, other in drivers):
                    clock_faults.append(f"{name}/{pin} is driven from {net}, not a spare tie cell")
        for net in on_net.get((name, "Q"), []):
            clock_faults.append(f"{name}/Q drives {net}")
    if args.scan_chains:
        listed = set(re.findall(r"\bspare_\d+_\S+", Path(args.scan_chains).read_text()))
        clock_faults += [f"{name} is in {args.scan_chains}" for name in sorted(listed)]
    if not flops or "CLK" not in flop_pins:
        clock_faults.append("no spare flop with a CLK pin")
    results.check("flops", clock_faults, f"{len(flops)} spare flops with CLK, SCD and SCE on tie nets and Q open, "
                  f"on no clock net{' and in no chain order' if args.scan_chains else ''}")

    print("\n".join(results.lines))
    return 1 if results.failed() else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL spare check: {error}")
        sys.exit(1)
