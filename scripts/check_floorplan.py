#!/usr/bin/env python3
"""Hold the placed layout of edch_sic to its floorplan and scan targets."""

import argparse
import collections
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
from floorplan import cell_counts, liberty_areas, scan_area  # noqa: E402

RESIDUAL = {"u_res_a0_even", "u_res_a0_odd", "u_res_a1_even", "u_res_a1_odd"}
NORTH_ROW = ["u_context", "u_stage_0", "u_hard_bits", "u_stage_1"]
MASTERS = {
    "u_res_a0_even": "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "u_res_a0_odd": "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "u_res_a1_even": "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "u_res_a1_odd": "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "u_stage_0": "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "u_stage_1": "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "u_hard_bits": "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "u_context": "RM_IHPSG13_1P_256x48_c2_bm_bist",
}
# which way each macro's signal pins face
FACING = {"u_res_a0_even": "north", "u_res_a1_even": "north", "u_res_a0_odd": "south",
          "u_res_a1_odd": "south", "u_context": "south", "u_stage_0": "south",
          "u_hard_bits": "south", "u_stage_1": "south"}
PIN_EDGES = [
    (r"llr_|hb_", "north"),
    (r"est_|stat_", "west"),
    (r"smp_|clk_smp$", "south"),
    (r"res_", "east"),
    (r"clk$|rst_n$|test_mode$|scan_en$|scan_in|scan_out", "south"),
]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
SYNC_FIRST = re.compile(r"(^|[./])stage1([\[.$]|$)")
SYNC_SECOND = re.compile(r"(^|[./])stage2([\[.$]|$)")


class Results:
    def __init__(self):
        self.lines = []

    def check(self, name, faults, summary):
        if faults:
            for fault in faults[:20]:
                self.lines.append(f"FAIL {name}: {fault}")
            if len(faults) > 20:
                self.lines.append(f"FAIL {name}: {len(faults) - 20} more")
        else:
            self.lines.append(f"PASS {name}: {summary}")

    def failed(self):
        return any(line.startswith("FAIL") for line in self.lines)


# flow settings

def read_config(path):
    text = Path(path).read_text().replace("\\\n", " ")
    values = {}
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def setting(config, name, kind=str):
    if name not in config or "$(" in config[name]:
        raise SystemExit(f"FAIL settings: {name} is not set literally in the flow configuration")
    return kind(config[name])


# LEF and DEF

def read_lef(paths):
    macros = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.M | re.S):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                rects = [tuple(map(float, rect)) for rect in
                         re.findall(r"RECT\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)", pin.group(2))]
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT", rects)
            macros[match.group(1)] = {"size": tuple(map(float, size.groups())) if size else (0.0, 0.0),
                                      "pins": pins}
    return macros


def unescape(name):
    return name.replace("\\", "")


def statements(section):
    text = " ".join(section)
    for part in text.split(";"):
        part = part.strip()
        if part.startswith("-"):
            yield part[1:].split()


def read_def(text):
    lines = text.splitlines()
    design = {"sections": {}, "rows": []}
    current, body = None, []
    for line in lines:
        stripped = line.strip()
        if current is None:
            match = re.match(r"(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS)\s+\d+\s*;", stripped)
            if match:
                current, body = match.group(1), []
            elif stripped.startswith("UNITS DISTANCE MICRONS"):
                design["dbu"] = int(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                numbers = list(map(int, re.findall(r"-?\d+", stripped)))
                design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif stripped.startswith("ROW "):
                words = stripped.split()
                design["rows"].append((int(words[3]), int(words[4]), words[5], int(words[7]), int(words[9]),
                                       int(words[11])))
        elif stripped.startswith("END " + current):
            design["sections"][current] = body
            current = None
        else:
            body.append(line)
    for needed in ("dbu", "die"):
        if needed not in design:
            raise SystemExit(f"FAIL def: no {needed} in the layout")
    for needed in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS"):
        if needed not in design["sections"]:
            raise SystemExit(f"FAIL def: no {needed} section in the layout")
    return design


def components(design):
    found = {}
    for words in statements(design["sections"]["COMPONENTS"]):
        name, master = unescape(words[0]), words[1]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                place = (word, int(words[index + 2]), int(words[index + 3]), words[index + 5])
        found[name] = (master, place)
    return found


def pins(design):
    found = {}
    for words in statements(design["sections"]["PINS"]):
        name = unescape(words[0])
        layer = place = None
        use = "SIGNAL"
        rect = None
        for index, word in enumerate(words):
            if word == "LAYER":
                layer = words[index + 1]
                rect = tuple(int(words[index + k]) for k in (3, 4, 7, 8))
            elif word in ("PLACED", "FIXED", "COVER"):
                place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            elif word == "USE":
                use = words[index + 1]
        found.setdefault(name, []).append((layer, rect, place, use))
    return found


def blockages(design):
    hard, soft = [], []
    for words in statements(design["sections"]["BLOCKAGES"]):
        if words[0] != "PLACEMENT":
            continue
        numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
        box = tuple(numbers[-4:])
        (soft if "SOFT" in words or "PARTIAL" in words else hard).append(box)
    return hard, soft


def nets(design):
    found = {}
    for words in statements(design["sections"]["NETS"]):
        name = unescape(words[0])
        members = []
        index = 1
        while index < len(words) and words[index] == "(":
            members.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        found[name] = members
    return found


def special_wires(design):
    wires = collections.defaultdict(list)
    for words in statements(design["sections"].get("SPECIALNETS", [])):
        net = words[0]
        index = 0
        while index < len(words):
            if words[index] not in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
                index += 1
                continue
            layer, width = words[index + 1], int(words[index + 2])
            cursor, points = index + 3, []
            while cursor < len(words) and words[cursor] != "NEW":
                if words[cursor] == "+":
                    if words[cursor + 1] not in ("SHAPE", "STYLE", "MASK"):
                        break
                    cursor += 3
                elif words[cursor] == "(":
                    close = words.index(")", cursor)
                    last = points[-1] if points else (0, 0)
                    x, y = words[cursor + 1], words[cursor + 2]
                    points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                    cursor = close + 1
                else:
                    cursor += 1
            if points:
                wires[net].append((layer, width, points[0], points[-1]))
            index = cursor
    return wires


# geometry

def oriented_box(x, y, width, height, orient):
    if orient in ("N", "S", "FN", "FS"):
        return (x, y, x + width, y + height)
    return (x, y, x + height, y + width)


def transform(rect, width, height, orient):
    """A LEF rectangle of a macro, in um from the placed corner, for the orientations in use."""
    x0, y0, x1, y1 = rect
    if orient == "N":
        return (x0, y0, x1, y1)
    if orient == "FS":
        return (x0, height - y1, x1, height - y0)
    if orient == "S":
        return (width - x1, height - y1, width - x0, height - y0)
    if orient == "FN":
        return (width - x1, y0, width - x0, y1)
    return None


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covered(box, rects, step):
    """Whether the union of rects covers box, sampled on a grid of step."""
    x = box[0] + step / 2
    while x < box[2]:
        y = box[1] + step / 2
        while y < box[3]:
            if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rects):
                return False
            y += step
        x += step
    return True


# checks

def check_outline(results, design, config, core, netlist_figure):
    dbu = design["dbu"]
    faults = []
    rows = design["rows"]
    if not rows:
        faults.append("the layout has no rows")
    else:
        x0 = min(row[0] for row in rows)
        y0 = min(row[1] for row in rows)
        x1 = max(row[0] + row[3] * row[5] for row in rows)
        height = 3.78 * dbu
        y1 = max(row[1] + height for row in rows)
        if abs(x0 - core[0]) > 1 or abs(y0 - core[1]) > 1 or abs(x1 - core[2]) > 1 or abs(y1 - core[3]) > 2:
            faults.append(f"rows span {x0 / dbu:g},{y0 / dbu:g} to {x1 / dbu:g},{y1 / dbu:g}, not the core")
    width = (core[2] - core[0]) / dbu
    height = (core[3] - core[1]) / dbu
    aspect = setting(config, "FLOORPLAN_ASPECT", float)
    # the released outline holds the ratio within 0.02; a configuration that
    # names FLOORPLAN_ASPECT_ROWS holds the height within that many rows of
    # the width over the ratio
    rows_allowed = config.get("FLOORPLAN_ASPECT_ROWS")
    if rows_allowed is not None:
        off = abs(height - width / aspect) / 3.78
        if off > float(rows_allowed) + 1e-6:
            faults.append(f"core {width:.2f} x {height:.2f} um is {off:.2f} rows off {aspect}:1")
    elif abs(width / height - aspect) > 0.02:
        faults.append(f"core {width:.1f} x {height:.1f} um is not {aspect}:1")
    # the released outline holds the starting utilization within a point of its
    # target; FLOORPLAN_UTILIZATION_RULE = at_least holds it to the target or more
    target = setting(config, "FLOORPLAN_UTILIZATION", float)
    rule = config.get("FLOORPLAN_UTILIZATION_RULE", "within_a_point")
    utilization = netlist_figure / (width * height)
    if rule == "at_least":
        if utilization < target:
            faults.append(f"utilization {100 * utilization:.2f}%, under the target of at least {100 * target:.0f}%")
    elif rule == "within_a_point":
        if abs(utilization - target) > 0.01:
            faults.append(f"utilization {100 * utilization:.2f}%, target {100 * target:.0f}%")
    else:
        raise SystemExit(f"FAIL settings: FLOORPLAN_UTILIZATION_RULE {rule} is neither at_least nor within_a_point")
    results.check("outline", faults,
                  f"core {width:.2f} x {height:.2f} um ({width / height:.3f}:1), utilization {100 * utilization:.2f}% "
                  f"of the scan netlist")
    return utilization


def find_macros(results, placed, lef):
    found, faults = {}, []
    for wrapper, master in MASTERS.items():
        names = [name for name in placed if re.fullmatch(rf"{wrapper}[./]u_macro", name)]
        if len(names) != 1:
            faults.append(f"{len(names)} instances {wrapper}.u_macro")
            continue
        kind, place = placed[names[0]]
        if kind != master:
            faults.append(f"{names[0]} is {kind}, not {master}")
            continue
        if place is None or place[0] not in ("FIXED", "FIRM"):
            faults.append(f"{names[0]} is not fixed")
            continue
        if master not in lef:
            faults.append(f"no LEF for {master}")
            continue
        found[wrapper] = (names[0], master, place)
    results.check("macros", faults, "eight SRAMs found by name and master, all fixed")
    return found


def facing(lef_macro, orient):
    width, height = lef_macro["size"]
    ys = []
    for name, (direction, rects) in lef_macro["pins"].items():
        if name.startswith(("VDD", "VSS")):
            continue
        for rect in rects:
            placed = transform(rect, width, height, orient)
            if placed is None:
                return None
            ys.append((placed[1] + placed[3]) / 2)
    if not ys:
        return None
    if max(ys) < height * 0.1:
        return "south"
    if min(ys) > height * 0.9:
        return "north"
    return None


def check_macros(results, design, config, core, macros, lef):
    dbu = design["dbu"]
    boxes, faults = {}, []
    for wrapper, (name, master, (status, x, y, orient)) in macros.items():
        width, height = (round(v * dbu) for v in lef[master]["size"])
        boxes[wrapper] = oriented_box(x, y, width, height, orient)
        side = facing(lef[master], orient)
        if side != FACING[wrapper]:
            faults.append(f"orientation {wrapper}: {orient} turns its pins {side or 'sideways'}, "
                          f"they must face {FACING[wrapper]}")
    if len(boxes) == len(MASTERS):
        gap = setting(config, "RESIDUAL_COLUMN_GAP", float) * dbu
        channel = setting(config, "RESIDUAL_CHANNEL", float) * dbu
        for antenna in ("a0", "a1"):
            even, odd = boxes[f"u_res_{antenna}_even"], boxes[f"u_res_{antenna}_odd"]
            if even[1] != core[1]:
                faults.append(f"u_res_{antenna}_even is not on the south edge of the core")
            if abs((odd[1] - even[3]) - channel) > dbu:
                faults.append(f"the channel of antenna {antenna[1]} is {(odd[1] - even[3]) / dbu:.1f} um high")
            if even[0] != odd[0]:
                faults.append(f"the banks of antenna {antenna[1]} are not in one column")
        if boxes["u_res_a1_even"][2] != core[2]:
            faults.append("the antenna 1 column is not on the east edge of the core")
        if abs(boxes["u_res_a1_even"][0] - boxes["u_res_a0_even"][2] - gap) > dbu:
            faults.append("the residual columns are not one gap apart")
        west = [boxes[wrapper][0] for wrapper in NORTH_ROW]
        if west != sorted(west):
            faults.append("the north row is not in the order " + ", ".join(NORTH_ROW))
        for wrapper in NORTH_ROW:
            if boxes[wrapper][3] != core[3]:
                faults.append(f"{wrapper} is not on the north edge of the core")
        if boxes["u_context"][0] != core[0] or boxes["u_stage_1"][2] != core[2]:
            faults.append("the north row does not reach both side edges of the core")
        for wrapper, box in boxes.items():
            if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
                faults.append(f"{wrapper} leaves the core")
    results.check("macro placement", faults,
                  "residual sandwich south-east, north row west to east, all pins facing their logic")
    return boxes


def check_halos(results, design, config, core, boxes, placed, lef):
    dbu = design["dbu"]
    halo = setting(config, "MACRO_HALO", float) * dbu
    keepout = setting(config, "MACRO_PIN_KEEPOUT", float) * dbu
    hard, soft = blockages(design)
    faults = []
    rings = {}
    for wrapper, box in boxes.items():
        ring = (max(box[0] - halo, core[0]), max(box[1] - halo, core[1]),
                min(box[2] + halo, core[2]), min(box[3] + halo, core[3]))
        rings[wrapper] = ring
        if not covered(ring, hard + [box], dbu * 2):
            faults.append(f"the {halo / dbu:g} um halo of {wrapper} is not a hard placement blockage")
        if FACING[wrapper] == "north":
            strip = (box[0], box[3] + halo, box[2], box[3] + halo + keepout)
        else:
            strip = (box[0], box[1] - halo - keepout, box[2], box[1] - halo)
        if not covered(strip, soft, dbu * 2):
            faults.append(f"no soft blockage of {keepout / dbu:g} um beyond the pin side of {wrapper}")
        for other, other_box in boxes.items():
            if other != wrapper and overlap(ring, other_box):
                if min(abs(other_box[0] - box[2]), abs(box[0] - other_box[2]),
                       abs(other_box[1] - box[3]), abs(box[1] - other_box[3])) < 2 * halo - 1:
                    faults.append(f"{wrapper} and {other} are closer than two halos")
    intruders = 0
    for name, (master, place) in placed.items():
        if master not in lef or lef[master]["size"][0] > 100 or place is None:
            continue
        width, height = (round(v * dbu) for v in lef[master]["size"])
        box = oriented_box(place[1], place[2], width, height, place[3])
        if any(overlap(box, ring) for ring in rings.values()):
            intruders += 1
    if intruders:
        faults.append(f"{intruders} cells lie in macro halos")
    results.check("halos", faults,
                  f"{halo / dbu:g} um hard halos, {keepout / dbu:g} um soft strips on the pin sides, halos empty")


def edge_of(point, die, slack):
    x, y = point
    if x <= die[0] + slack:
        return "west"
    if x >= die[2] - slack:
        return "east"
    if y <= die[1] + slack:
        return "south"
    if y >= die[3] - slack:
        return "north"
    return "inside"


def read_pin_order(path, dbu):
    """Pin name to place (in database units) of a place_pin script, and its die's extent."""
    order = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"place_pin -pin_name \{(\S+)\} -layer \S+ -location \{(\S+) (\S+)\}", line)
        if match:
            order[match.group(1)] = (round(float(match.group(2)) * dbu), round(float(match.group(3)) * dbu))
        elif line.strip() and not line.startswith("#"):
            raise SystemExit(f"FAIL pins: cannot read {line!r} in {path}")
    if not order:
        raise SystemExit(f"FAIL pins: no pin in {path}")
    xs = [point[0] for point in order.values()]
    ys = [point[1] for point in order.values()]
    return order, (min(xs), min(ys), max(xs), max(ys))


def check_pins(results, design, config, boxes, order=None, order_die=None):
    dbu = design["dbu"]
    die = design["die"]
    top = setting(config, "MAX_ROUTING_LAYER")
    faults = []
    count = 0
    supply_layers = set()
    for name, shapes in pins(design).items():
        for layer, rect, place, use in shapes:
            if use in ("POWER", "GROUND"):
                supply_layers.add(layer)
                continue
            if place is None:
                faults.append(f"{name} is not placed")
                continue
            count += 1
            expected = next((side for pattern, side in PIN_EDGES if re.match(pattern, name)), None)
            side = edge_of(place[:2], die, dbu)
            if expected is None:
                faults.append(f"{name} has no edge in the plan")
            elif side != expected:
                faults.append(f"{name} is on the {side} edge, not {expected}")
            if layer not in SIGNAL_LAYERS or SIGNAL_LAYERS.index(layer) > SIGNAL_LAYERS.index(top):
                faults.append(f"{name} is on {layer}, above {top}")
            if expected == "north" and boxes:
                for wrapper in NORTH_ROW:
                    box = boxes.get(wrapper)
                    if box and box[0] < place[0] < box[2]:
                        faults.append(f"{name} lies above {wrapper}, not in a gap of the north row")
    if order:
        placed_pins = {name: shapes for name, shapes in pins(design).items()}
        for side in ("north", "south", "east", "west"):
            axis = 0 if side in ("north", "south") else 1
            wanted = [name for name, point in sorted(order.items(), key=lambda item: item[1][axis])
                      if edge_of(point, order_die, 1.0) == side]
            here = []
            for name in wanted:
                shapes = placed_pins.get(name)
                if not shapes or shapes[0][2] is None:
                    faults.append(f"{name} of the pin order is not a placed pin")
                    continue
                here.append((shapes[0][2][axis], name))
            got = [name for _, name in sorted(here)]
            if got != [name for name in wanted if name in got]:
                first = next((a for a, b in zip(got, wanted) if a != b), got[0] if got else '?')
                faults.append(f"the {side} pins are not in the released order, first at {first}")
            others = [name for name, shapes in placed_pins.items() if shapes[0][3] not in ("POWER", "GROUND")
                      and shapes[0][2] is not None and edge_of(shapes[0][2][:2], die, dbu) == side
                      and name not in wanted]
            if others:
                faults.append(f"{len(others)} {side} pins are not in the released order, such as {others[0]}")
    if supply_layers != {"TopMetal1"}:
        faults.append(f"supply pins on {sorted(supply_layers) or 'no layer'}, not TopMetal1")
    results.check("pins", faults, f"{count} signal pins on their edges, supply pins on TopMetal1"
                  + (", every edge in the released pin order" if order else ""))


def check_layers(results, design, config, boxes, macros, lef):
    dbu = design["dbu"]
    faults = []
    if setting(config, "MAX_ROUTING_LAYER") != "Metal5":
        faults.append(f"MAX_ROUTING_LAYER is {config['MAX_ROUTING_LAYER']}, not Metal5")
    if setting(config, "MIN_ROUTING_LAYER") != "Metal2":
        faults.append(f"MIN_ROUTING_LAYER is {config['MIN_ROUTING_LAYER']}, not Metal2")
    wires = special_wires(design)
    for net in ("VDD", "VSS"):
        if not wires.get(net):
            faults.append(f"no power grid wires on {net}")
    for net, shapes in wires.items():
        layers = {shape[0] for shape in shapes}
        if "TopMetal2" in layers:
            faults.append(f"{net} uses TopMetal2, which is left to the top level")
    straps = [shape for shape in wires.get("VDD", []) if shape[0] == "Metal5" and shape[2][1] == shape[3][1]]
    ground = [shape for shape in wires.get("VSS", []) if shape[0] == "Metal5" and shape[2][1] == shape[3][1]]
    for wrapper, (name, master, (status, x, y, orient)) in macros.items():
        box = boxes[wrapper]
        width, height = lef[master]["size"]

        def across(shapes, band):
            low, high = band
            margin = 0.05 * (box[2] - box[0])
            return [s for s in shapes if min(s[2][0], s[3][0]) <= box[0] + margin
                    and max(s[2][0], s[3][0]) >= box[2] - margin and low <= s[2][1] <= high]

        for pin, shapes, net in (("VDD!", straps, "VDD"), ("VDDARRAY!", straps, "VDD"), ("VSS!", ground, "VSS")):
            rects = lef[master]["pins"].get(pin, (None, []))[1]
            if not rects:
                faults.append(f"{master} has no {pin} pin in its LEF")
                continue
            bands = {(r[1], r[3]) for r in rects}
            for low, high in bands:
                placed_band = transform((0, low, 1, high), width, height, orient)
                band = (box[1] + placed_band[1] * dbu, box[1] + placed_band[3] * dbu)
                if not across(shapes, band):
                    faults.append(f"no Metal5 {net} strap across the {pin} band of {wrapper}")
    results.check("layers", faults,
                  "signals up to Metal5, grid on Metal1, Metal5 and TopMetal1, straps across every SRAM band")


def check_scan(results, design, config, placed, lef):
    chains = setting(config, "SCAN_CHAINS", int)
    connections = nets(design)
    pin_net, loads, drivers = {}, collections.defaultdict(list), {}
    for net, members in connections.items():
        for inst, pin in members:
            if inst == "PIN":
                pin_net[pin] = net
                continue
            master = placed.get(inst, (None, None))[0]
            direction = lef.get(master, {}).get("pins", {}).get(pin, ("INPUT", []))[0]
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    flops = {name for name, (master, _) in placed.items() if "SCD" in lef.get(master, {}).get("pins", {})}
    net_of = collections.defaultdict(dict)
    for net, members in connections.items():
        for inst, pin in members:
            net_of[inst][pin] = net

    def passive(inst):
        master = placed.get(inst, ("",))[0] or ""
        return re.match(r"sg13g2_(buf|inv|dlygate)", master) is not None

    def through(net):
        """Loads of a net, looking through buffers and inverters."""
        found = []
        for inst, pin in loads.get(net, []):
            if passive(inst):
                output = next((n for p, n in net_of[inst].items() if p in ("X", "Y")), None)
                if output:
                    found += through(output)
            else:
                found.append((inst, pin))
        for port, port_net in pin_net.items():
            if port_net == net and drivers.get(net) is not None:
                found.append(("PIN", port))
        return found

    def source(net):
        seen = 0
        while net and seen < 100:
            seen += 1
            port = next((p for p, n in pin_net.items() if n == net), None)
            if port and net not in drivers:
                return port
            driver = drivers.get(net)
            if driver is None:
                return None
            inst = driver[0]
            net = net_of[inst].get("CLK") if "slgcp" in placed[inst][0] else net_of[inst].get("A")
        return None

    # the spare pool's flops stay off the chains, with every input on their
    # module's tie net
    spares = {inst for inst in flops if re.match(r"spare_\d+_", inst)
              and all(re.fullmatch(r"spare_\d+_low", net_of[inst].get(pin, "")) for pin in ("CLK", "SCD", "SCE", "D"))}
    flops -= spares

    faults = []
    on_chain = {}
    domains = {}
    for index in range(chains):
        start = pin_net.get(f"scan_in[{index}]")
        if start is None:
            faults.append(f"scan_in[{index}] is not connected")
            continue
        chain, net = [], start
        while True:
            next_flops = [(inst, pin) for inst, pin in through(net) if inst in flops and pin == "SCD"]
            outputs = [pin for inst, pin in through(net) if inst == "PIN" and pin == f"scan_out[{index}]"]
            if outputs and not next_flops:
                break
            if len(next_flops) != 1:
                faults.append(f"chain {index} branches or breaks after {len(chain)} flops")
                chain = None
                break
            inst = next_flops[0][0]
            if inst in on_chain:
                faults.append(f"{inst} is on chains {on_chain[inst]} and {index}")
                chain = None
                break
            on_chain[inst] = index
            chain.append(inst)
            net = net_of[inst].get("Q")
            if net is None:
                faults.append(f"chain {index} ends at {inst}, whose Q drives nothing")
                chain = None
                break
        if not chain:
            if chain == []:
                faults.append(f"chain {index} holds no flop")
            continue
        clocks = {source(net_of[inst].get("CLK")) for inst in chain}
        domains[index] = clocks
        expected = "clk_smp" if index == chains - 1 else "clk"
        if clocks != {expected}:
            faults.append(f"chain {index} is clocked by {sorted(map(str, clocks))}, not {expected} alone")
        if SYNC_FIRST.search(chain[-1]):
            faults.append(f"chain {index} ends on the synchronizer first stage {chain[-1]}")
        for first, second in zip(chain, chain[1:]):
            if SYNC_FIRST.search(first) and not SYNC_SECOND.search(second):
                faults.append(f"synchronizer stage {first} feeds {second} on chain {index}")
    missing = flops - set(on_chain)
    if missing:
        faults.append(f"{len(missing)} flops on no chain, such as {sorted(missing)[0]}")
    enable = pin_net.get("scan_en")
    enabled = {inst for inst, pin in through(enable)} if enable else set()
    unenabled = [inst for inst in flops if inst not in enabled]
    if unenabled:
        faults.append(f"{len(unenabled)} flops take SCE from elsewhere than scan_en, such as {sorted(unenabled)[0]}")
    if enable and len(loads.get(enable, [])) > 8:
        faults.append(f"scan_en drives {len(loads[enable])} pins without a buffer tree")
    lengths = collections.Counter(on_chain.values())
    results.check("scan", faults, f"{len(on_chain)} flops on {chains} chains of "
                  + "/".join(str(lengths[index]) for index in range(chains)) + " flops, one domain each"
                  + (f", {len(spares)} spare flops tied off and on no chain" if spares else ""))


def apply_case(text, case):
    change = case["turn"]
    pattern = re.compile(rf"(-\s+{re.escape(change['component'])}\s+\S+\s+\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)(\w+)")
    text, count = pattern.subn(lambda m: m.group(1) + change["to"], text, count=1)
    if count != 1:
        raise SystemExit(f"FAIL case: component {change['component']} not found in the layout")
    return text


def swap_pins(text, first, second):
    """Exchange the places of two pins in a DEF's PINS section."""
    places = {}
    for name in (first, second):
        pattern = re.compile(rf"(-\s+{re.escape(name)}\s+\+\s+NET\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+)\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             re.S)
        match = pattern.search(text)
        if not match:
            raise SystemExit(f"FAIL case: pin {name} not found in the layout")
        places[name] = (match, pattern)
    (match_a, pattern_a), (match_b, pattern_b) = places[first], places[second]
    point_a = f"( {match_a.group(2)} {match_a.group(3)} )"
    point_b = f"( {match_b.group(2)} {match_b.group(3)} )"
    text = pattern_a.sub(lambda m: m.group(1) + "@@A@@", text, count=1)
    text = pattern_b.sub(lambda m: m.group(1) + point_a, text, count=1)
    return text.replace("@@A@@", point_b, 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", nargs="+", required=True,
                        help="flow settings, later files overriding earlier ones")
    parser.add_argument("--pin-order", help="place_pin script whose order along each edge the pins must keep")
    parser.add_argument("--floorplan", required=True, help="the make include written by flow/floorplan.py")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--case", help="a folder with case.json, whose change must make the checks fail")
    args = parser.parse_args()

    config = {}
    for path in args.config:
        config.update(read_config(path))
    config.update(read_config(args.floorplan))
    text = Path(args.def_file).read_text()
    case = None
    if args.case:
        case = json.loads((Path(args.case) / "case.json").read_text())
        if "turn" in case:
            text = apply_case(text, case)
        if "swap_pins" in case:
            text = swap_pins(text, *case["swap_pins"])
        # a case may judge the layout against another outline's settings
        config.update(case.get("settings", {}))
    design = read_def(text)
    dbu = design["dbu"]
    core = tuple(round(float(v) * dbu) for v in setting(config, "CORE_AREA").split())
    lef = read_lef(args.lef)
    twins = dict(pair.split(":") for pair in setting(config, "SCAN_TWINS").split())
    counts = cell_counts(args.netlist)
    cells, macro_area = scan_area(counts, liberty_areas(args.liberty), twins, set(MASTERS.values()))

    results = Results()
    placed = components(design)
    check_outline(results, design, config, core, cells + macro_area)
    macros = find_macros(results, placed, lef)
    boxes = check_macros(results, design, config, core, macros, lef) if len(macros) == len(MASTERS) else {}
    if boxes:
        check_halos(results, design, config, core, boxes, placed, lef)
    order, order_die = read_pin_order(args.pin_order, dbu) if args.pin_order else (None, None)
    check_pins(results, design, config, boxes, order, order_die)
    if boxes:
        check_layers(results, design, config, boxes, macros, lef)
    check_scan(results, design, config, placed, lef)
    area = sum(math.prod(lef[m]["size"]) for m, _ in placed.values() if m in lef)
    core_um2 = (core[2] - core[0]) * (core[3] - core[1]) / dbu / dbu
    results.lines.append(f"NOTE placed cells and macros fill {100 * area / core_um2:.2f}% of the core")

    if case is not None:
        expected = [line for line in results.lines if re.search(case["expect"], line)]
        print("\n".join(expected))
        if expected and all(line.startswith("FAIL") for line in expected):
            print(f"PASS case {args.case}: the checks fail as expected")
            return 0
        print(f"FAIL case {args.case}: no failure matches {case['expect']!r}")
        return 1
    print("\n".join(results.lines))
    return 1 if results.failed() else 0


if __name__ == "__main__":
    sys.exit(main())
