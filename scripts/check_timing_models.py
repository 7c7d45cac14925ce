#!/usr/bin/env python3
"""Hold each timing model of edch_sic to the block's own port timing at the same corner and mode."""

import argparse
import bisect
import json
import re
import sys
from pathlib import Path

# Model tables are written to five decimals and the block's figures are sums
# of up to four report values at five decimals, so 0.03 ps covers rounding.
ROUNDING_NS = 0.00003

# The model writer's late clock-to-output arcs stand up to 0.16% above the
# block's own latest paths even at the tables' grid points. Pessimism of up to
# 0.2% is accepted, late arcs later and early arcs earlier, never the reverse.
PESSIMISM = 0.002
CLOCK_ARCS = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}
CHECK_ARCS = {"setup_rising": "setup", "hold_rising": "hold"}
KINDS = ("setup", "hold", "late", "early")
TOKEN = re.compile(r'\s*(?:/\*.*?\*/|\\\n|"((?:[^"\\]|\\.)*)"|([-+\w.\[\]!\']+)|([(){}:;,]))', re.S)


class Unreadable(Exception):
    pass


def liberty_tokens(text):
    tokens = []
    position = 0
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found or found.end() == position:
            if not text[position:].strip():
                break
            line = text.count("\n", 0, position) + 1
            raise Unreadable(f"line {line} is not understood: {text[position:position + 40].strip()!r}")
        position = found.end()
        string, word, mark = found.groups()
        if string is not None:
            tokens.append(("string", string))
        elif word is not None:
            tokens.append(("word", word))
        elif mark is not None:
            tokens.append(("mark", mark))
    return tokens


def liberty_groups(text):
    """The library as nested (kind, name, arguments, body) tuples."""
    tokens = liberty_tokens(text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Unreadable("the file ends inside a group")
        token = tokens[position]
        if expected and token != ("mark", expected):
            raise Unreadable(f"{expected!r} expected before {token[1]!r}")
        position += 1
        return token

    def arguments():
        values = []
        while tokens[position] != ("mark", ")"):
            token = take()
            if token != ("mark", ","):
                values.append(token[1])
        take(")")
        return values

    def body():
        items = []
        while True:
            kind, name = take()
            if (kind, name) == ("mark", "}"):
                return items
            if kind == "mark":
                raise Unreadable(f"a statement starts with {name!r}")
            if tokens[position] == ("mark", ":"):
                take(":")
                values = []
                while tokens[position] != ("mark", ";"):
                    values.append(take()[1])
                take(";")
                items.append(("attribute", name, values, None))
                continue
            take("(")
            values = arguments()
            if tokens[position] == ("mark", "{"):
                take("{")
                items.append(("group", name, values, body()))
            else:
                if position < len(tokens) and tokens[position] == ("mark", ";"):
                    take(";")
                items.append(("complex", name, values, None))

    kind, name = take()
    take("(")
    values = arguments()
    take("{")
    library = ("group", name, values, body())
    if position != len(tokens):
        raise Unreadable("text after the library group")
    return library


def numbers(text):
    try:
        return [float(value) for value in text.split(",")]
    except ValueError:
        raise Unreadable(f"not a list of numbers: {text!r}")


def attributes(items):
    return {name: values[0] if values else "" for kind, name, values, _ in items if kind == "attribute"}


def read_model(text):
    """{pin: {"direction", "arcs": {(clock, kind, edge): table}, "types": set}} of the one cell."""
    library = liberty_groups(text)
    head = attributes(library[3])
    units = {name: values for kind, name, values, _ in library[3] if kind == "complex"}
    if head.get("time_unit") != "1ns" or units.get("capacitive_load_unit") != ["1", "pF"]:
        raise Unreadable("time is not in ns or load not in pF")
    templates = {}
    cells = []
    for kind, name, values, body in library[3]:
        if kind == "group" and name == "lu_table_template":
            template = attributes(body)
            for item in body:
                if item[0] == "complex" and item[1].startswith("index_"):
                    template[item[1]] = numbers(item[2][0])
            templates[values[0]] = template
        elif kind == "group" and name == "cell":
            cells.append(body)
    if len(cells) != 1:
        raise Unreadable(f"{len(cells)} cells, not one")

    def table(group):
        found = dict(templates.get(group[2][0], {})) if group[2] else {}
        if group[2] and group[2][0] != "scalar" and group[2][0] not in templates:
            raise Unreadable(f"no template {group[2][0]}")
        for kind, name, values, _ in group[3]:
            if kind == "complex" and name == "values":
                found["values"] = [numbers(row) for row in values]
            elif kind == "complex" and name.startswith("index_"):
                found[name] = numbers(values[0])
        if "values" not in found:
            raise Unreadable(f"a {group[1]} table without values")
        return found

    def pins(items):
        for item in items:
            if item[0] == "group" and item[1] == "bus":
                yield from pins(item[3])
            elif item[0] == "group" and item[1] == "pin":
                yield item

    model = {}
    for _, _, values, body in pins(cells[0]):
        pin = {"direction": attributes(body).get("direction", ""), "arcs": {}, "types": set()}
        for group in body:
            if group[0] != "group" or group[1] != "timing":
                continue
            timing = attributes(group[3])
            arc_type = timing.get("timing_type", "combinational")
            pin["types"].add(arc_type)
            tables = {item[1]: table(item) for item in group[3] if item[0] == "group"}
            if arc_type in CHECK_ARCS:
                names = {"rise": "rise_constraint", "fall": "fall_constraint"}
                kind = CHECK_ARCS[arc_type]
            elif arc_type == "rising_edge":
                names = {"rise": "cell_rise", "fall": "cell_fall"}
                # the model marks its early arcs with an sdf_cond
                kind = "early" if "sdf_cond" in timing else "late"
            else:
                continue
            for edge, name in names.items():
                if name in tables:
                    key = (timing.get("related_pin", ""), kind, edge)
                    if key in pin["arcs"]:
                        raise Unreadable(f"{values[0]} has two {kind} {edge} arcs from {key[0]}")
                    pin["arcs"][key] = tables[name]
        model[values[0]] = pin
    return model


PORT_LINES = (
    ("clock", re.compile(r"^clock (\S+) (\S+) slew (-?[\d.]+)$")),
    ("input", re.compile(r"^input (\S+) (\S+) (setup|hold) (rise|fall) (-?[\d.]+) slew (-?[\d.]+)$")),
    ("output", re.compile(r"^output (\S+) (\S+) (late|early) (rise|fall) (-?[\d.]+) load (-?[\d.]+)$")),
    ("untimed", re.compile(r"^untimed (input|output) (\S+)$")),
)


def read_ports(text):
    block = {"clocks": {}, "ports": {}, "figures": {}}
    for number, line in enumerate(text.splitlines(), start=1):
        for kind, pattern in PORT_LINES:
            found = pattern.match(line)
            if found:
                break
        else:
            raise Unreadable(f"line {number} is not understood: {line!r}")
        fields = found.groups()
        if kind == "clock":
            block["clocks"][fields[0]] = (fields[1], float(fields[2]))
            block["ports"][fields[1]] = "input"
        elif kind == "untimed":
            block["ports"][fields[1]] = fields[0]
        else:
            port, clock, arc, edge, value, point = fields
            block["ports"][port] = kind
            if (port, clock, arc, edge) in block["figures"]:
                raise Unreadable(f"line {number} repeats {port} {clock} {arc} {edge}")
            block["figures"][(port, clock, arc, edge)] = (float(value), float(point))
    if not block["clocks"] or not block["figures"]:
        raise Unreadable("no clocks or no figures")
    return block


# The top derates a model's clock-to-output as one cell delay, so the block's
# cells and nets must carry the same derate for the two to compare.
def read_derates(paths):
    derates = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            if not line.startswith("set_timing_derate"):
                continue
            found = re.match(r"^set_timing_derate -(early|late) ([\d.]+) -(cell_delay|net_delay)\s*$", line)
            if not found:
                raise Unreadable(f"derate not understood: {line!r}")
            derates[(found.group(1), found.group(3))] = float(found.group(2))
    for side in ("early", "late"):
        cell = derates.get((side, "cell_delay"))
        if cell is None or cell != derates.get((side, "net_delay")):
            raise Unreadable(f"no {side} derate, or cells and nets derated apart")
    return {"early": derates[("early", "cell_delay")], "late": derates[("late", "cell_delay")]}


# the block's slews and loads are written to five decimals
def bracket(index, point):
    if point < index[0] - 0.000005 or point > index[-1] + 0.000005:
        raise Unreadable(f"{point} lies outside the table's index {index[0]} to {index[-1]}")
    point = min(max(point, index[0]), index[-1])
    if len(index) == 1:
        return 0, 0.0
    low = min(max(bisect.bisect_right(index, point) - 1, 0), len(index) - 2)
    return low, (point - index[low]) / (index[low + 1] - index[low])


def along(index, values, point):
    """Linear interpolation along one axis, and a bound on its error."""
    low, share = bracket(index, point)
    if len(index) == 1:
        return values[0], 0.0
    value = values[low] + share * (values[low + 1] - values[low])
    if share < 1e-9 or share > 1 - 1e-9:
        return value, 0.0
    if len(index) < 3:
        return value, abs(values[low + 1] - values[low])
    # With the slope monotone over two neighbouring steps, the value lies
    # between this step's chord and the neighbouring chord carried on.
    slope = [(values[i + 1] - values[i]) / (index[i + 1] - index[i]) for i in range(len(index) - 1)]
    if low + 2 < len(index):
        return value, (index[low + 1] - point) * abs(slope[low] - slope[low + 1])
    return value, (point - index[low]) * abs(slope[low] - slope[low - 1])


def lookup(table, points):
    """The table at {variable: point}, and the bound of its interpolation."""
    values = table["values"]
    if "variable_1" not in table:
        return values[0][0], 0.0
    first = points[table["variable_1"]]
    if "variable_2" not in table:
        return along(table["index_1"], values[0] if len(values) == 1 else [row[0] for row in values], first)
    rows = [along(table["index_2"], row, points[table["variable_2"]]) for row in values]
    value, bound = along(table["index_1"], [row[0] for row in rows], first)
    low, share = bracket(table["index_1"], first)
    high = min(low + 1, len(rows) - 1)
    return value, bound + (1 - share) * rows[low][1] + share * rows[high][1]


def compare(name, model, block, derates):
    lines = []
    worst = {}
    pins = set(model)
    ports = set(block["ports"])
    for port in sorted(ports - pins):
        lines.append(f"FAIL {name} ports: {port} is a port of the block and missing in the model")
    for port in sorted(pins - ports):
        lines.append(f"FAIL {name} ports: {port} is in the model and not a port of the block")
    clocks = {port: clock for clock, (port, _) in block["clocks"].items()}
    for port in sorted(ports & pins):
        pin = model[port]
        if pin["direction"] != block["ports"][port]:
            lines.append(f"FAIL {name} ports: {port} is an {block['ports'][port]} and the model's {pin['direction']}")
        others = pin["types"] - set(CHECK_ARCS) - {"rising_edge"} - (CLOCK_ARCS if port in clocks else set())
        if others:
            lines.append(f"FAIL {name} arcs: {port} has {' '.join(sorted(others))}, which this check does not compare")
        figures = {key[1:]: value for key, value in block["figures"].items() if key[0] == port}
        for key in sorted(set(pin["arcs"]) - set(figures)):
            lines.append(f"FAIL {name} {key[1]} {port}: the model has a {key[2]} arc from {key[0]} that the block's "
                         f"timing lacks")
        for key in sorted(set(figures) - set(pin["arcs"])):
            lines.append(f"FAIL {name} {key[1]} {port}: the block times a {key[2]} arc from {key[0]} that the model "
                         f"lacks")
        for key in sorted(set(figures) & set(pin["arcs"])):
            clock, kind, edge = key
            actual, point = figures[key]
            if clock not in block["clocks"]:
                raise Unreadable(f"{port} is timed against {clock}, which is not among the clocks")
            slew = block["clocks"][clock][1]
            if kind in ("setup", "hold"):
                points = {"related_pin_transition": slew, "constrained_pin_transition": point}
                scale = 1.0
            else:
                points = {"input_net_transition": slew, "total_output_net_capacitance": point}
                scale = derates[kind]
            try:
                value, bound = lookup(pin["arcs"][key], points)
            except KeyError as missing:
                raise Unreadable(f"{port} {kind} table has the variable {missing}, which this check does not read")
            # compared at 1e-9 ns, so that a difference of exactly the tolerance
            # is not lost to binary fractions
            difference = round(value * scale - actual, 9)
            tolerance = ROUNDING_NS + bound * scale
            wider = PESSIMISM * abs(actual) if kind in ("late", "early") else 0.0
            low, high = -tolerance - (wider if kind == "early" else 0.0), tolerance + (wider if kind == "late" else 0.0)
            if not low <= difference <= high:
                lines.append(f"FAIL {name} {kind} {port} {edge} from {clock}: model {value * scale:.5f} ns, block "
                             f"{actual:.5f} ns, difference {difference:+.5f} outside {low:+.5f} to {high:+.5f}")
            if kind not in worst or abs(difference) > abs(worst[kind][0]):
                worst[kind] = (difference, low, high)
    if not any(line.startswith("FAIL") for line in lines):
        counts = {kind: sum(1 for key in block["figures"] if key[2] == kind) for kind in KINDS}
        lines.append(f"PASS {name}: {len(ports)} ports; {counts['setup']} setup, {counts['hold']} hold, "
                     f"{counts['late']} late and {counts['early']} early figures within tolerance")
    return lines, worst


def apply_case(models, blocks, case):
    for edit in case["edits"]:
        name = edit["model"]
        if name not in models:
            raise SystemExit(f"FAIL case: no model {name}")
        if "shift" in edit:
            shift = edit["shift"]
            table = models[name].get(shift["pin"], {}).get("arcs", {}).get(
                (shift["related_pin"], shift["kind"], shift["edge"]))
            if table is None:
                raise SystemExit(f"FAIL case: {name} has no such arc on {shift['pin']}")
            table["values"] = [[value + shift["by_ns"] for value in row] for row in table["values"]]
        elif "drop_pin" in edit:
            if models[name].pop(edit["drop_pin"], None) is None:
                raise SystemExit(f"FAIL case: {name} has no pin {edit['drop_pin']}")
        elif "ports_line" in edit:
            blocks[name] += edit["ports_line"] + "\n"
        else:
            raise SystemExit(f"FAIL case: edit {edit} not understood")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", nargs="+", required=True, help="constraints whose derates the top applies")
    parser.add_argument("--model", nargs=3, action="append", required=True, metavar=("NAME", "LIBERTY", "PORTS"))
    parser.add_argument("--case", help="a folder with case.json, whose change must make the check fail")
    args = parser.parse_args()

    lines = []
    models = {}
    blocks = {}
    try:
        derates = read_derates(args.sdc)
    except (OSError, Unreadable) as problem:
        print(f"FAIL derates: {problem}")
        return 1
    for name, liberty, ports in args.model:
        try:
            models[name] = read_model(Path(liberty).read_text())
            blocks[name] = Path(ports).read_text()
        except (OSError, Unreadable) as problem:
            lines.append(f"FAIL {name} files: {problem}")
    case = None
    if args.case:
        case = json.loads((Path(args.case) / "case.json").read_text())
        apply_case(models, blocks, case)

    table = []
    for name in blocks:
        try:
            found, worst = compare(name, models[name], read_ports(blocks[name]), derates)
        except Unreadable as problem:
            found, worst = [f"FAIL {name} ports file: {problem}"], {}
        lines.extend(found)
        table.append((name, worst))

    # worst difference of each kind, model minus block, and its tolerance
    lines.append(f"model minus block, ns, the largest of each kind with its accepted range; clock-to-output "
                 f"derated {derates['early']} early and {derates['late']} late")
    lines.append(f"{'model':<22}" + "".join(f"{kind:>31}" for kind in KINDS))
    for name, worst in table:
        cells = [f"{worst[kind][0]:+.5f} ({worst[kind][1]:+.5f}..{worst[kind][2]:+.5f})" if kind in worst else "none"
                 for kind in KINDS]
        lines.append(f"{name:<22}" + "".join(f"{cell:>31}" for cell in cells))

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
