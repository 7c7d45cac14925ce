#!/usr/bin/env python3
"""Cells of edch_sic that power recovery could take down to the smallest size
of their function, by setup slack at the slow corner, with the power that this
would save at typical."""

import argparse
import bisect
import math
import re
import statistics
import sys

CELL_COLUMNS = ["instance", "master", "smallest", "setup_slack_ns", "hold_slack_ns", "load_pf"]
INPUT_COLUMNS = ["instance", "pin", "driver", "net_cap_pf"]
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
DATA_BUFFER = re.compile(r"^sg13g2_(buf|inv)_\d+$")
TOKEN = re.compile(r'\s*(?:"((?:[^"\\]|\\.)*)"|([^\s"(){}:;,]+)|([(){}:;,]))')


class Failure(Exception):
    pass


# liberty
def tokens(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\\n", " \n", text)
    position = 0
    line = 1
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise Failure(f"{path} line {line} is not understood")
            return
        line += text.count("\n", position, match.end())
        position = match.end()
        string, word, mark = match.groups()
        yield (string if string is not None else word or mark), mark or "", line


def parse_group(stream, path, top=False):
    items = []
    for value, mark, line in stream:
        if mark == "}":
            return items
        if mark:
            raise Failure(f"{path} line {line}: '{value}' where a name was expected")
        name = value
        value, mark, line = next(stream, ("", "end", line))
        if mark == ":":
            words = []
            for value, mark, line in stream:
                if mark == ";":
                    break
                words.append(value)
            else:
                raise Failure(f"{path} line {line}: attribute {name} is cut off")
            items.append((name, " ".join(words)))
        elif mark == "(":
            arguments = []
            for value, mark, line in stream:
                if mark == ")":
                    break
                if mark != ",":
                    arguments.append(value)
            value, mark, line = next(stream, ("", "end", line))
            if mark == "{":
                items.append((name, {"arguments": arguments, "items": parse_group(stream, path)}))
            elif mark == ";":
                items.append((name, arguments))
            else:
                raise Failure(f"{path} line {line}: {name} (...) is followed by '{value}'")
        else:
            raise Failure(f"{path} line {line}: {name} is followed by '{value}'")
    if not top:
        raise Failure(f"{path} ends inside a group")
    return items


def children(group, kind):
    return [value for name, value in group["items"] if name == kind and isinstance(value, dict)]


def attribute(group, name, default=None):
    for key, value in group["items"]:
        if key == name and not isinstance(value, dict):
            return value
    return default


def numbers(text):
    words = text if isinstance(text, list) else [text]
    return [float(number) for word in words for number in word.replace(",", " ").split()]


def load_library(path):
    top = parse_group(tokens(path), path, top=True)
    if len(top) != 1 or top[0][0] != "library" or not isinstance(top[0][1], dict):
        raise Failure(f"{path} is not a Liberty library")
    library = top[0][1]
    templates = {}
    for template in children(library, "power_lut_template"):
        axes = [attribute(template, f"variable_{axis}") for axis in (1, 2)]
        indices = [numbers(attribute(template, f"index_{axis}", "")) for axis in (1, 2)]
        templates[template["arguments"][0]] = (axes, indices)
    cells = {}
    for cell in children(library, "cell"):
        pins = {}
        tables = []
        for pin in children(cell, "pin"):
            pins[pin["arguments"][0]] = {
                "direction": attribute(pin, "direction"),
                "capacitance": float(attribute(pin, "capacitance", "0")),
                "function": attribute(pin, "function"),
                "max_capacitance": float(attribute(pin, "max_capacitance", "inf")),
            }
            for power in children(pin, "internal_power"):
                for table in children(power, "rise_power") + children(power, "fall_power"):
                    tables.append(power_table(table, templates, path, cell["arguments"][0]))
        cells[cell["arguments"][0]] = {"pins": pins, "tables": tables}
    if not cells:
        raise Failure(f"{path} has no cells")
    return cells


def power_table(table, templates, path, cell):
    template = table["arguments"][0]
    if template == "scalar":
        return {"axes": [], "indices": [], "values": numbers(attribute(table, "values", ""))}
    if template not in templates:
        raise Failure(f"{path}: {cell} uses power template {template}, which is not defined")
    axes, indices = templates[template]
    axes = [axis for axis in axes if axis]
    indices = [numbers(attribute(table, f"index_{axis + 1}", "")) or indices[axis] for axis in range(len(axes))]
    values = numbers(attribute(table, "values", ""))
    if len(values) != math.prod(len(index) for index in indices):
        raise Failure(f"{path}: a power table of {cell} has {len(values)} values for indices {indices}")
    return {"axes": axes, "indices": indices, "values": values}


def interpolate(index, value):
    if len(index) == 1:
        return 0, 0, 0.0
    place = min(max(bisect.bisect_right(index, value) - 1, 0), len(index) - 2)
    return place, place + 1, (value - index[place]) / (index[place + 1] - index[place])


def energy(table, point):
    if not table["axes"]:
        return table["values"][0]
    spots = [interpolate(index, point[axis]) for axis, index in zip(table["axes"], table["indices"])]
    if len(spots) == 1:
        low, high, share = spots[0]
        return table["values"][low] * (1 - share) + table["values"][high] * share
    (row_low, row_high, row_share), (column_low, column_high, column_share) = spots
    width = len(table["indices"][1])

    def at(row, column):
        return table["values"][row * width + column]

    low = at(row_low, column_low) * (1 - column_share) + at(row_low, column_high) * column_share
    high = at(row_high, column_low) * (1 - column_share) + at(row_high, column_high) * column_share
    return low * (1 - row_share) + high * row_share


def middle_point(cell):
    for table in cell["tables"]:
        if len(table["axes"]) == 2:
            return {axis: index[len(index) // 2] for axis, index in zip(table["axes"], table["indices"])}
    for table in cell["tables"]:
        if table["axes"]:
            return {table["axes"][0]: table["indices"][0][len(table["indices"][0]) // 2]}
    return {}


def energy_ratio(cells, own, small):
    point = middle_point(cells[small])
    for axis in {axis for table in cells[own]["tables"] for axis in table["axes"]}:
        if axis not in point:
            raise Failure(f"no middle of {axis} for {own} from the tables of {small}")
    own_energy = statistics.fmean(energy(table, point) for table in cells[own]["tables"])
    small_energy = statistics.fmean(energy(table, point) for table in cells[small]["tables"])
    if own_energy <= 0:
        raise Failure(f"{own} has no positive internal energy at {point}")
    return small_energy / own_energy, point


# tables of the layout session and the sign-off power run
def read_table(path, columns, exact=True):
    rows = []
    with open(path, newline="") as table:
        lines = [(number, line) for number, line in enumerate(table, start=1)]
    notes = [line.lstrip("#").strip() for number, line in lines if line.startswith("#")]
    body = [(number, line.rstrip("\n")) for number, line in lines if not line.startswith("#") and line.strip()]
    if not body:
        raise Failure(f"{path} is empty")
    header = body[0][1].split("\t")
    missing = [column for column in columns if column not in header]
    if missing or (exact and header != columns):
        raise Failure(f"{path} has columns {header}, not {columns}")
    for number, line in body[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Failure(f"{path} line {number} has {len(fields)} fields, not {len(header)}")
        rows.append((number, dict(zip(header, fields))))
    return rows, notes


def number(path, line, text, infinite=False):
    if infinite and text == "INF":
        return math.inf
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{path} line {line} is not understood: '{text}' is not a number")
    if not math.isfinite(value):
        raise Failure(f"{path} line {line} is not understood: '{text}'")
    return value


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", required=True, help="cells.tsv of the layout session")
    parser.add_argument("--inputs", required=True, help="inputs.tsv of the layout session")
    parser.add_argument("--power", required=True, help="power/instances.tsv of the sign-off run")
    parser.add_argument("--liberty", required=True, help="typical standard cell Liberty")
    parser.add_argument("--margins", type=float, nargs="+", default=[0.5, 1.0, 2.0, 3.0])
    arguments = parser.parse_args()
    try:
        report(arguments)
    except (Failure, OSError, ValueError) as error:
        sys.exit(f"FAIL sizing count: {error}")


def outputs(library, master):
    return {name: pin for name, pin in library[master]["pins"].items() if pin["direction"] == "output"}


def read_power(path):
    power = {}
    rows, _ = read_table(path, POWER_COLUMNS, exact=False)
    for line, row in rows:
        power[plain(row["instance"])] = {
            "cell": row["cell"],
            **{key: number(path, line, row[key]) for key in POWER_COLUMNS[2:]},
        }
    if not power:
        raise Failure(f"{path} lists no instances")
    return power


def read_cells(path, library, power, arguments):
    cells = {}
    rows, notes = read_table(path, CELL_COLUMNS)
    for line, row in rows:
        name = plain(row["instance"])
        for key in ("master", "smallest"):
            if row[key] not in library:
                raise Failure(f"{path} line {line}: {row[key]} is not in {arguments.liberty}")
        own, small = outputs(library, row["master"]), outputs(library, row["smallest"])
        if {pin: own[pin]["function"] for pin in own} != {pin: small[pin]["function"] for pin in small}:
            raise Failure(f"{path} line {line}: {row['master']} and {row['smallest']} differ in function")
        if name not in power:
            raise Failure(f"{path} line {line}: {name} is not in {arguments.power}")
        if power[name]["cell"] != row["master"]:
            raise Failure(f"{name} is {row['master']} in the layout and {power[name]['cell']} in {arguments.power}")
        cells[name] = {
            "master": row["master"],
            "smallest": row["smallest"],
            "setup": number(path, line, row["setup_slack_ns"], infinite=True),
            "hold": number(path, line, row["hold_slack_ns"], infinite=True),
            "over_load": number(path, line, row["load_pf"]) > min(pin["max_capacitance"] for pin in small.values()),
            "switching": 0.0,
            "open_inputs": 0,
        }
    if not cells:
        raise Failure(f"{path} lists no cells")
    return cells, notes


def add_switching(path, cells, library, power):
    rows, _ = read_table(path, INPUT_COLUMNS)
    for line, row in rows:
        name = plain(row["instance"])
        if name not in cells:
            raise Failure(f"{path} line {line}: {name} is not in the cells of the session")
        cell = cells[name]
        own_pins = library[cell["master"]]["pins"]
        small_pins = library[cell["smallest"]]["pins"]
        if row["pin"] not in own_pins or row["pin"] not in small_pins:
            raise Failure(f"{path} line {line}: {cell['master']} or {cell['smallest']} has no pin {row['pin']}")
        net_cap = number(path, line, row["net_cap_pf"])
        drivers = row["driver"].split()
        driver = plain(drivers[0]).rsplit("/", 1)[0] if len(drivers) == 1 and "/" in drivers[0] else None
        master = power.get(driver, {}).get("cell")
        if net_cap <= 0 or master not in library or len(outputs(library, master)) != 1:
            cell["open_inputs"] += 1
            continue
        taken = own_pins[row["pin"]]["capacitance"] - small_pins[row["pin"]]["capacitance"]
        cell["switching"] += power[driver]["switching_w"] * taken / net_cap


def report(arguments):
    library = load_library(arguments.liberty)
    power = read_power(arguments.power)
    block_power = sum(entry["total_w"] for entry in power.values())
    cells, notes = read_cells(arguments.cells, library, power, arguments)

    ratios = {}
    for name, cell in cells.items():
        pair = (cell["master"], cell["smallest"])
        if pair not in ratios:
            ratios[pair] = energy_ratio(library, *pair)
        cell["internal"] = power[name]["internal_w"] * (1 - ratios[pair][0])
    add_switching(arguments.inputs, cells, library, power)

    open_cells = sum(1 for cell in cells.values() if cell["open_inputs"])
    print("Sizing count of edch_sic: cells above the smallest size of their function, by setup slack")
    for note in notes:
        print(f"  {note}")
    print(f"  power at typical from {arguments.power}, block total {block_power * 1e3:.3f} mW")
    print(f"  internal energy, pin capacitance and load limits from {arguments.liberty}")
    print("Estimate, for each cell taken to the smallest size of its function:")
    print("  internal saving = internal power x (1 - mean internal energy of the smaller cell / that of its own),")
    print("    every internal power table of both cells taken at the middle of the smaller cell's slew and load axes")
    print("  switching saving = switching power of the driving cell x input capacitance taken off / net capacitance,")
    print("    with the net capacitance of the slow corner session and pin capacitance of the typical Liberty")
    print(f"  the switching saving is left out for {open_cells} cells with an input driven by a port, a macro or a")
    print("    cell of several outputs, whose switching power is not split by net")
    print("  leakage, slower transitions at the loads and repair of the paths slowed are left out, and cells are")
    print("    counted alone, though cells on one path share its slack")
    print("  over_load counts cells whose present load exceeds the max_capacitance of the smaller cell")
    for (own, small), (ratio, point) in sorted(ratios.items()):
        where = ", ".join(f"{axis} {value:g}" for axis, value in sorted(point.items()))
        print(f"  {own} to {small}: energy ratio {ratio:.3f} at {where}")

    groups = (("all cells", lambda cell: True),
              ("data buffers and inverters", lambda cell: DATA_BUFFER.match(cell["master"])))
    for title, test in groups:
        print()
        print(f"{title}, {sum(1 for cell in cells.values() if test(cell))} above the smallest size")
        print(f"{'margin_ns':>9} {'cells':>6} {'unconstrained':>13} {'over_load':>9} {'power_mw':>9} "
              f"{'internal_mw':>11} {'switching_mw':>12} {'saving_mw':>9} {'saving_pct':>10} {'worst_hold_ns':>13}")
        for margin in arguments.margins:
            chosen = [(name, cell) for name, cell in cells.items() if test(cell) and cell["setup"] >= margin]
            present = sum(power[name]["total_w"] for name, _ in chosen)
            internal = sum(cell["internal"] for _, cell in chosen)
            switching = sum(cell["switching"] for _, cell in chosen)
            unconstrained = sum(1 for _, cell in chosen if cell["setup"] == math.inf)
            over_load = sum(1 for _, cell in chosen if cell["over_load"])
            holds = [cell["hold"] for _, cell in chosen if math.isfinite(cell["hold"])]
            hold = f"{min(holds):.3f}" if holds else "-"
            print(f"{margin:>9.1f} {len(chosen):>6} {unconstrained:>13} {over_load:>9} {present * 1e3:>9.4f} "
                  f"{internal * 1e3:>11.4f} {switching * 1e3:>12.4f} {(internal + switching) * 1e3:>9.4f} "
                  f"{100 * (internal + switching) / block_power:>10.3f} {hold:>13}")


if __name__ == "__main__":
    main()
