#!/usr/bin/env python3
"""Break the power of an edch_sic sign-off run down by class, unit, flop and clock gate, and take the
scan flops' clock-pin energy from the typical Liberty."""

import argparse
import csv
import json
import os
import re
import statistics
import sys
from collections import Counter, defaultdict, deque
from pathlib import Path

INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw",
           "workload_ns", "workload_energy_nj"]
KIT_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

CLOCK_BUFFER = re.compile(r"clkbuf_")
MACRO = re.compile(r"RM_IHPSG13_\w+$")
BUFFER = re.compile(r"sg13g2_(buf|inv)_\d+$")
HOLD = re.compile(r"sg13g2_dlygate4sd\d_\d+$")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
ANTENNA = re.compile(r"sg13g2_antenna\w*$")
FILL = re.compile(r"sg13g2_(fill|decap|tap)\w*$")
SYNTHESIZED = re.compile(r"_\d+_$")

SCAN_FLOPS = ["sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2", "sg13g2_sdfrbp_1"]
EXTRA_SLEWS_PS = [40, 100, 150]
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def fail(message):
    raise SystemExit(f"power_report: {message}")


def need(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path


# liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|\n|[{}();:,]|[^\s{}();:,"]+')


def read_liberty(path):
    text = need(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\[ \t]*\n", " ", text)
    tokens = LIBERTY_TOKEN.findall(text)
    root = {"type": "", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    index = 0

    def arguments(start):
        values, position = [], start
        while tokens[position] != ")":
            if tokens[position] not in (",", "\n"):
                values.append(tokens[position].strip('"'))
            position += 1
        return values, position + 1

    try:
        while index < len(tokens):
            word = tokens[index]
            if word in ("\n", ";"):
                index += 1
            elif word == "}":
                stack.pop()
                if not stack:
                    fail(f"{path}: unbalanced braces")
                index += 1
            elif tokens[index + 1] == ":":
                value, index = [], index + 2
                while tokens[index] not in (";", "\n", "}"):
                    value.append(tokens[index].strip('"'))
                    index += 1
                stack[-1]["attrs"][word] = " ".join(value)
            elif tokens[index + 1] == "(":
                values, index = arguments(index + 2)
                while tokens[index] == "\n":
                    index += 1
                if tokens[index] == "{":
                    group = {"type": word, "args": values, "attrs": {}, "groups": []}
                    stack[-1]["groups"].append(group)
                    stack.append(group)
                    index += 1
                else:
                    stack[-1]["attrs"][word] = values
            else:
                fail(f"{path}: statement not understood near '{' '.join(tokens[index:index + 4])}'")
    except IndexError:
        fail(f"{path}: ends inside a statement")
    if len(stack) != 1:
        fail(f"{path}: unbalanced braces")
    libraries = [group for group in root["groups"] if group["type"] == "library"]
    if len(libraries) != 1:
        fail(f"{path}: no single library group")
    return libraries[0]


def children(group, kind):
    return [child for child in group["groups"] if child["type"] == kind]


def cell_pins(cell):
    pins = {}
    for pin in children(cell, "pin"):
        pins[pin["args"][0]] = pin
    for bus in children(cell, "bus"):
        for pin in children(bus, "pin"):
            pins[pin["args"][0]] = dict(pin, attrs=dict(bus["attrs"], **pin["attrs"]))
    return pins


def describe_cells(library):
    cells = {}
    for cell in children(library, "cell"):
        pins = cell_pins(cell)
        flops = children(cell, "ff")
        entry = {
            "pins": pins,
            "outputs": {name for name, pin in pins.items() if pin["attrs"].get("direction") == "output"},
            "flop": bool(flops),
            "gate": "clock_gating_integrated_cell" in cell["attrs"],
        }
        if flops:
            state = flops[0]["args"][0]
            entry["clock_pin"] = flops[0]["attrs"].get("clocked_on", "").strip()
            entry["q_pin"] = next((name for name, pin in pins.items()
                                   if pin["attrs"].get("function", "").strip() == state), None)
        if entry["gate"]:
            for role, key in (("clock_pin", "clock_gate_clock_pin"), ("enable_pin", "clock_gate_enable_pin"),
                              ("out_pin", "clock_gate_out_pin")):
                entry[role] = next((name for name, pin in pins.items() if key in pin["attrs"]), None)
        cells[cell["args"][0]] = entry
    return cells


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    upper = 1
    while upper < len(axis) - 1 and axis[upper] < point:
        upper += 1
    lower = upper - 1
    fraction = (point - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + fraction * (values[upper] - values[lower])


def table_value(library, table, slew_ns, load_pf):
    if table["args"] and table["args"][0] == "scalar":
        return numbers(table["attrs"]["values"][0])[0]
    templates = {group["args"][0]: group for group in children(library, "power_lut_template")}
    template = templates.get(table["args"][0]) if table["args"] else None
    if template is None:
        fail(f"no power_lut_template {table['args']} in the Liberty")
    points = {"input_transition_time": slew_ns, "total_output_net_capacitance": load_pf}
    variables = [template["attrs"].get(f"variable_{number}") for number in (1, 2)]
    axes = [numbers(" ".join(table["attrs"].get(f"index_{number}", template["attrs"].get(f"index_{number}", []))))
            for number in (1, 2)]
    rows = [numbers(row) for row in table["attrs"]["values"]]
    if variables[0] not in points or (variables[1] and variables[1] not in points):
        fail(f"power table on {variables} is not understood")
    if not variables[1]:
        return interpolate(axes[0], rows[0], points[variables[0]])
    column = [interpolate(axes[1], row, points[variables[1]]) for row in rows]
    return interpolate(axes[0], column, points[variables[0]])


def holds(when, state):
    expression = when.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    expression = expression.replace("+", " or ").replace("|", " or ")
    if re.search(r"[^\w\s()]", expression):
        fail(f"when condition '{when}' is not understood")
    try:
        return bool(eval(expression, {"__builtins__": {}}, state))
    except (NameError, SyntaxError):
        fail(f"when condition '{when}' names a pin outside {sorted(state)}")


# run folder

def read_report(path):
    try:
        figures = json.loads(need(path).read_text())["figures"]
    except (json.JSONDecodeError, KeyError, TypeError):
        figures = None
    if not isinstance(figures, dict):
        fail(f"{path} has no figures")
    for name in FIGURES:
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{path} has no figure {name}")
    return figures


def read_instances(path):
    rows = {}
    with need(path).open(newline="") as table:
        reader = csv.reader(table, delimiter="\t")
        header = next(reader, None)
        if header != INSTANCE_COLUMNS:
            fail(f"{path} has columns {header}, not {INSTANCE_COLUMNS}")
        for line, fields in enumerate(reader, start=2):
            if len(fields) != len(INSTANCE_COLUMNS):
                fail(f"{path} line {line} has {len(fields)} fields")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path} line {line} is not understood")
            if fields[0] in rows:
                fail(f"{path} line {line} repeats instance {fields[0]}")
            rows[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching,
                               "leakage": leakage, "total": total}
    if not rows:
        fail(f"{path} lists no instances")
    return rows


def read_activity(path):
    activity = {}
    with need(path).open() as lines:
        for number, line in enumerate(lines, start=1):
            line = line.strip()
            if not line:
                continue
            # the lines after the table apply it inside the power run and carry no figures
            if line.startswith("foreach") and activity:
                break
            match = ACTIVITY_LINE.fullmatch(line)
            if not match:
                fail(f"{path} line {number} is not understood")
            try:
                rate, probability = float(match.group(2)), float(match.group(3))
            except ValueError:
                fail(f"{path} line {number} is not understood")
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (rate, probability)
    if not activity:
        fail(f"{path} holds no activity")
    return activity


VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\[\d+:\d+\]|\d+|\S")


def read_netlist(path):
    text = need(path).read_text()
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
    found = [(match.group(), match.start()) for match in VERILOG_TOKEN.finditer(text)]
    tokens = [token for token, _ in found]
    ports, instances, modules = {}, {}, []

    def broken(start, what):
        line = text.count("\n", 0, found[start][1]) + 1
        fail(f"{path} line {line}: {what}: {' '.join(tokens[start:start + 6])}")

    position = 0
    while position < len(tokens):
        if tokens[position] == "endmodule":
            position += 1
            continue
        try:
            end = tokens.index(";", position)
        except ValueError:
            broken(position, "statement without an end")
        statement, start, position = tokens[position:end], position, end + 1
        head = statement[0]
        if head == "module":
            modules.append(statement[1])
        elif head in ("input", "output", "inout"):
            names = [word for word in statement[1:] if word != ","]
            bits = None
            if names and names[0].startswith("["):
                high, low = (int(value) for value in names.pop(0)[1:-1].split(":"))
                bits = range(min(high, low), max(high, low) + 1)
            for name in names:
                name = name.lstrip("\\")
                for port in ([f"{name}[{bit}]" for bit in bits] if bits else [name]):
                    ports[port] = head
        elif head == "wire":
            continue
        elif len(statement) >= 4 and statement[2] == "(" and re.fullmatch(r"\w+", head):
            try:
                connections = read_connections(statement)
            except IndexError:
                connections = None
            if connections is None:
                broken(start, "instance not understood")
            name = statement[1].lstrip("\\")
            if name in instances:
                broken(start, "instance named twice")
            instances[name] = (head, [(pin, net) for pin, net in connections if net])
        else:
            broken(start, "statement not understood")
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, not one flat module")
    return modules[0], ports, instances


def net_name(token):
    return None if "'" in token else token.lstrip("\\")


def read_connections(statement):
    connections, index = [], 3
    while statement[index] == ".":
        pin = statement[index + 1]
        if statement[index + 2] != "(":
            return None
        index += 3
        if statement[index] == "{":
            index += 1
            while statement[index] != "}":
                if statement[index] != ",":
                    connections.append((pin, net_name(statement[index])))
                index += 1
            index += 1
        elif statement[index] != ")":
            connections.append((pin, net_name(statement[index])))
            index += 1
        if statement[index] != ")":
            return None
        index += 1
        if statement[index] == ",":
            index += 1
    if statement[index] != ")" or index != len(statement) - 1:
        return None
    return connections


class Design:
    def __init__(self, ports, instances, cells):
        self.master = {name: master for name, (master, _) in instances.items()}
        self.pins = {name: [pin for pin, _ in connections] for name, (_, connections) in instances.items()}
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        for port, direction in ports.items():
            (self.drivers if direction == "input" else self.loads)[port].append((None, port))
        undriven_macros = defaultdict(list)
        for name, (master, connections) in instances.items():
            cell = cells.get(master)
            if cell is None and not MACRO.match(master):
                fail(f"cell {master} of {name} is in no Liberty read")
            for pin, net in connections:
                if cell is None:
                    undriven_macros[net].append((name, pin))
                elif pin in cell["outputs"]:
                    self.outputs[name].append(net)
                    self.drivers[net].append((name, pin))
                else:
                    self.inputs[name].append(net)
                    self.loads[net].append((name, pin))
        # memories have no Liberty here, so a memory pin drives its net when nothing else does
        for net, pins in undriven_macros.items():
            for name, pin in pins:
                if self.drivers[net] and self.drivers[net][0][0] not in {other for other, _ in pins}:
                    self.inputs[name].append(net)
                    self.loads[net].append((name, pin))
                else:
                    self.outputs[name].append(net)
                    self.drivers[net].append((name, pin))


# classes and units

def kind_of(name, master, cells):
    cell = cells.get(master, {})
    if MACRO.match(master):
        return "macro"
    if cell.get("gate"):
        return "gate"
    if cell.get("flop"):
        return "flop"
    if HOLD.match(master):
        return "hold"
    if BUFFER.match(master):
        return "buffer"
    if TIE.match(master):
        return "tie"
    if ANTENNA.match(master):
        return "antenna"
    if FILL.match(master):
        return "fill"
    return "logic"


def unit_of(name):
    parts = name.split(".")
    if len(parts) < 2:
        return None
    if parts[0] == "u_front" and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def added_kind(name):
    if SYNTHESIZED.fullmatch(name):
        return "synthesis, unnamed"
    match = re.match(r"[A-Za-z]+(?:_[A-Za-z]+)*", name)
    return match.group() if match else name


def average(shares):
    total, count = Counter(), 0
    for share in shares:
        if share:
            total.update(share)
            count += 1
    return {unit: weight / count for unit, weight in total.items()} if count else None


def attribute(design, kinds):
    units, fixed = {}, set()
    for name in design.master:
        if CLOCK_BUFFER.match(name):
            units[name] = {"clock network": 1.0}
        elif unit_of(name):
            units[name] = {unit_of(name): 1.0}
        if name in units or kinds[name] == "fill":
            fixed.add(name)
    diodes = {name for name in design.master if name not in fixed and not design.outputs[name]}
    open_cells = [name for name in design.master if name not in fixed and name not in diodes]
    method = {}

    def load_cells(name):
        return [other for net in design.outputs[name] for other, _ in design.loads[net]
                if other and other != name and other not in diodes and not CLOCK_BUFFER.match(other)]

    def driver_cells(name):
        return [other for net in design.inputs[name] for other, _ in design.drivers[net]
                if other and other != name and not CLOCK_BUFFER.match(other)]

    def settle(cells, neighbours, label):
        members = set(cells)
        waiting, users = {}, defaultdict(set)
        for name in cells:
            pending = {other for other in neighbours(name) if other in members}
            waiting[name] = len(pending)
            for other in pending:
                users[other].add(name)
        ready = deque(name for name in cells if waiting[name] == 0)
        while ready:
            name = ready.popleft()
            share = average(units.get(other) for other in neighbours(name))
            if share:
                units[name] = share
                method[name] = label
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)

    # first by what a cell drives, from the named registers and memories back
    settle(open_cells, load_cells, "loads")

    # then by its drivers, for cells that drive only ports or sit in a loop
    settle([name for name in open_cells if name not in units], driver_cells, "drivers")

    # diodes by the net they sit on
    for name in diodes:
        neighbours = [other for net in design.inputs[name] + design.outputs[name]
                      for other, _ in design.drivers[net] + design.loads[net]
                      if other and other != name and other not in diodes]
        share = average(units.get(other) for other in neighbours)
        if share:
            units[name] = share
            method[name] = "net"
    for name in design.master:
        if name not in units:
            units[name] = {f"layout-added {added_kind(name)}": 1.0}
            method[name] = "none"
    return units, method


# clock tree

def trace_clocks(design, cells, clocks):
    reached = {}
    buffers, gates_seen, sinks, strays = {}, {}, {}, []
    queue = deque()
    for clock in clocks:
        if clock not in design.drivers:
            fail(f"clock port {clock} is not in the netlist")
        reached[clock] = (clock, "")
        queue.append(clock)
    while queue:
        net = queue.popleft()
        clock, gate = reached[net]
        for name, pin in design.loads[net]:
            if name is None:
                strays.append(f"port {pin}")
                continue
            master = design.master[name]
            cell = cells.get(master, {})
            if CLOCK_BUFFER.match(name):
                buffers[name] = (clock, gate)
                onward = [(out, gate) for out in design.outputs[name]]
            elif cell.get("gate") and pin == cell["clock_pin"]:
                gates_seen[name] = (clock, gate)
                onward = [(out, name) for out in design.outputs[name]]
            else:
                if (cell.get("flop") and pin == cell["clock_pin"]) or MACRO.match(master):
                    sinks[name] = (clock, gate)
                elif not ANTENNA.match(master):
                    strays.append(f"{name}.{pin}")
                continue
            for out, behind in onward:
                if out in reached:
                    fail(f"clock net {out} is reached twice")
                reached[out] = (clock, behind)
                queue.append(out)
    return buffers, gates_seen, sinks, strays


# output

def source_lines(run):
    lines = [f"# run {run} ({run.resolve()})"]
    commit = run.resolve().parent.parent / "release" / "commit"
    if commit.is_file():
        lines.append(f"# commit {commit.read_text().strip()}")
    else:
        lines.append(f"# commit not recorded, {commit} is absent")
    return lines


def write_table(path, header, columns, rows):
    with path.open("w") as out:
        out.write("\n".join(header) + "\n")
        out.write("\t".join(columns) + "\n")
        for row in rows:
            out.write("\t".join(str(value) for value in row) + "\n")


def milliwatts(watts):
    return f"{watts * 1e3:.4f}"


def aligned(columns, rows):
    table = [columns] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[index]) for row in table) for index in range(len(columns))]
    return "\n".join("  ".join(value.ljust(width) if index == 0 else value.rjust(width)
                               for index, (value, width) in enumerate(zip(row, widths))).rstrip()
                     for row in table)


def class_table(figures, instances, kinds):
    sums = defaultdict(float)
    counts = Counter()
    for name, row in instances.items():
        kind = kinds[name]
        if CLOCK_BUFFER.match(name):
            group = ("clock", "clock buffers (clkbuf_*)")
        elif kind == "gate":
            group = ("clock", "clock gates")
        elif kind == "flop":
            group = ("sequential", row["cell"])
        elif kind == "macro":
            group = ("macro", row["cell"])
        else:
            labels = {"buffer": "buffers and inverters", "hold": "hold and delay cells", "tie": "tie cells",
                      "antenna": "antenna diodes", "fill": "fill cells", "logic": "logic"}
            group = ("combinational", labels[kind])
        for key in (group[0], group):
            sums[key] += row["total"]
            counts[key] += 1
        for part in ("internal", "switching", "leakage", "total"):
            sums[part] += row[part]
        counts["total"] += 1

    rows, worst = [], None
    for label, key, figure in (("total", "total", "power_mw"), ("internal", "internal", "internal_power_mw"),
                               ("switching", "switching", "switching_power_mw"),
                               ("leakage", "leakage", "leakage_power_mw"),
                               ("clock network", "clock", "clock_power_mw"),
                               ("sequential", "sequential", "sequential_power_mw"),
                               ("macro", "macro", "macro_power_mw"),
                               ("combinational", "combinational", "combinational_power_mw"),
                               ("pad", "pad", "pad_power_mw")):
        signoff = figures[figure] / 1e3
        resum = sums[key]
        difference = resum - signoff
        part = key in ("internal", "switching", "leakage")
        rows.append([label, milliwatts(signoff), milliwatts(resum), f"{difference * 1e3:+.4f}",
                     f"{100 * resum / sums['total']:.2f}", "" if part else counts[key]])
        if not part and key != "total" and (worst is None or abs(difference) > abs(worst[1])):
            worst = (label, difference, signoff)
        for sub in sorted((sub for sub in sums if isinstance(sub, tuple) and sub[0] == key),
                          key=lambda sub: -sums[sub]):
            rows.append([f"  {sub[1]}", "", milliwatts(sums[sub]), "", f"{100 * sums[sub] / sums['total']:.2f}",
                         counts[sub]])
    return rows, sums["total"], worst


def cycle(library, group, slew_ps, load_pf):
    tables = children(group, "rise_power") + children(group, "fall_power")
    return sum(table_value(library, table, slew_ps / 1e3, load_pf) for table in tables) * 1e3


def scan_flop_energy(library, cells, run_rows, slew_ps, voltage):
    units = (library["attrs"].get("capacitive_load_unit"), library["attrs"].get("voltage_unit"))
    if units != (["1", "pf"], "1V"):
        fail(f"the Liberty's capacitance and voltage units {units} are not 1 pF and 1 V")
    nominal = float(library["attrs"].get("nom_voltage", "nan"))
    lines, energies = [], {}
    slews = sorted({slew_ps, *EXTRA_SLEWS_PS})
    columns = ["cell", "slew_ps", "held_low_fj", "held_high_fj", "mean_fj", "unconditional_fj", "q_switch_fj"]
    rows, conditions = [], []
    for name in SCAN_FLOPS:
        cell = cells.get(name)
        if cell is None:
            fail(f"{name} is not in the Liberty")
        pins = cell["pins"]
        clock, q_pin = cell.get("clock_pin"), cell.get("q_pin")
        if clock not in pins or q_pin not in pins:
            fail(f"{name} has no clock or Q pin in the Liberty")
        load = float(pins["D"]["attrs"]["capacitance"])
        groups = children(pins[clock], "internal_power")
        if not groups:
            fail(f"{name} has no internal_power on {clock}")
        unconditional = [group for group in groups if "when" not in group["attrs"]]
        chosen = {}
        for level in (0, 1):
            state = {pin: False for pin in pins}
            state.update({"RESET_B": True, "SCE": False, "D": bool(level), q_pin: bool(level)})
            for pin, data in pins.items():
                if data["attrs"].get("function", "").strip() == "IQN":
                    state[pin] = not level
            matched = set()
            for scan_data in (False, True):
                state["SCD"] = scan_data
                matched.add(tuple(index for index, group in enumerate(groups)
                                  if "when" in group["attrs"] and holds(group["attrs"]["when"], state)))
            if len(matched) != 1 or len(next(iter(matched))) != 1:
                fail(f"{name}: no single {clock} internal_power group holds with D = Q = {level}")
            chosen[level] = groups[next(iter(matched))[0]]
        conditions.append(f"{name}: '{chosen[0]['attrs']['when']}' and '{chosen[1]['attrs']['when']}'"
                          + (", plus one group without a when condition" if unconditional else ""))
        q_groups = [group for group in children(pins[q_pin], "internal_power")
                    if group["attrs"].get("related_pin") == clock]
        q_groups = ([group for group in q_groups if "when" in group["attrs"]
                     and holds(group["attrs"]["when"], {"SCE": False})]
                    or [group for group in q_groups if "when" not in group["attrs"]])
        for slew in slews:
            held = [cycle(library, chosen[0], slew, load), cycle(library, chosen[1], slew, load)]
            extra = cycle(library, unconditional[0], slew, load) if unconditional else 0.0
            switch = (statistics.fmean(cycle(library, group, slew, load) / 2 for group in q_groups)
                      if q_groups else float("nan"))
            energies[(name, slew)] = (statistics.fmean(held), extra)
            rows.append([name, f"{slew:g}", f"{held[0]:.2f}", f"{held[1]:.2f}", f"{statistics.fmean(held):.2f}",
                         f"{extra:.2f}", f"{switch:.2f}"])

    lines.append(aligned(columns, rows))
    lines.append("")
    lines.append("held_low and held_high are rise_power plus fall_power of the CLK pin's internal_power group "
                 "without related_pin whose when holds with RESET_B high, SCE low and D = Q = 0 or 1:")
    lines.extend(f"  {condition}" for condition in conditions)
    lines.append("These groups are indexed by the clock pin's slew alone, so no output load enters. unconditional "
                 "is the same sum for the CLK group without a when condition. q_switch is one Q transition (mean "
                 "of rise and fall) from the Q pin's groups with related_pin CLK and SCE low, with Q loaded by one "
                 "D pin of the same cell.")
    lines.append("")

    cap_rows = []
    for name in SCAN_FLOPS:
        attrs = cells[name]["pins"][cells[name]["clock_pin"]]["attrs"]
        capacitance = float(attrs["capacitance"])
        cap_rows.append([name, f"{capacitance * 1e3:.3f}", f"{float(attrs.get('rise_capacitance', 'nan')) * 1e3:.3f}",
                         f"{float(attrs.get('fall_capacitance', 'nan')) * 1e3:.3f}",
                         f"{capacitance * voltage ** 2 * 1e3:.2f}"])
    lines.append(aligned(["cell", "clk_cap_ff", "rise_cap_ff", "fall_cap_ff", "cv2_fj"], cap_rows))
    lines.append(f"cv2 is the energy drawn to charge and discharge the clock pin once a cycle at {voltage} V "
                 f"(the Liberty's nom_voltage is {nominal} V). It is counted in the switching power of the clock "
                 f"net, not in the flop's internal power.")
    lines.append("")

    # what the run charged a flop whose inputs and output never switched
    observed = []
    for name in SCAN_FLOPS:
        per_cycle = [row["internal"] / (row["clock_rate"] / 2) * 1e15 for row in run_rows
                     if row["cell"] == name and row["held"]]
        if per_cycle:
            mean, extra = energies[(name, slew_ps)]
            observed.append([name, len(per_cycle), f"{statistics.median(per_cycle):.2f}",
                             f"{min(per_cycle):.2f}", f"{max(per_cycle):.2f}", f"{mean:.2f}", f"{mean + extra:.2f}"])
    if observed:
        lines.append(aligned(["cell", "held_flops", "run_median_fj", "run_min_fj", "run_max_fj",
                              "tables_held_fj", "tables_held_plus_unconditional_fj"], observed))
        lines.append(f"held_flops are the flops of the run on an ungated clock whose every other input and Q pin "
                     f"have no transitions in the workload. run_* is their internal power per clock cycle in "
                     f"instances.tsv. The table columns are at {slew_ps:g} ps.")
    else:
        lines.append("no flop of the run held every input and Q pin still, so the run's own figure per cycle is "
                     "not given")
    unconditional = sum(row["clock_rate"] / 2 * energies[(row["cell"], slew_ps)][1] * 1e-15
                        for row in run_rows if (row["cell"], slew_ps) in energies)
    sequential = sum(row["total"] for row in run_rows)
    lines.append(f"Over every flop of the run, the CLK group without a when condition comes to "
                 f"{unconditional * 1e3:.4f} mW at {slew_ps:g} ps (clock pin cycles times its energy), against "
                 f"{sequential * 1e3:.4f} mW for the flops in instances.tsv.")
    return lines


def unit_table(design, kinds, instances, total):
    units, method = attribute(design, kinds)
    columns_by_kind = {"flop": 0, "gate": 1, "logic": 2, "buffer": 3, "hold": 4, "macro": 5,
                       "tie": 6, "antenna": 6, "fill": 6}
    table = defaultdict(lambda: [0.0] * 7)
    named, attributed = Counter(), Counter()
    split_power, split_cells = 0.0, 0
    for name, share in units.items():
        power = instances[name]["total"]
        for unit, weight in share.items():
            table[unit][columns_by_kind[kinds[name]]] += power * weight
            if method.get(name, "none") != "none":
                attributed[unit] += weight
            else:
                named[unit] += weight
        if len(share) > 1:
            split_power += power
            split_cells += 1

    def order(unit):
        rank = 2 if unit.startswith("layout-added") else 1 if unit == "clock network" else 0
        return rank, -sum(table[unit])

    rows = []
    for unit in sorted(table, key=order):
        values = table[unit]
        rows.append([unit] + [milliwatts(value) for value in values] + [
            milliwatts(sum(values)), f"{100 * sum(values) / total:.2f}", f"{named[unit]:.0f}",
            f"{attributed[unit]:.1f}"])
    summed = [sum(table[unit][index] for unit in table) for index in range(7)]
    if abs(sum(summed) - total) > 1e-9 * total:
        fail("the units do not add up to the instances' total")
    rows.append(["total"] + [milliwatts(value) for value in summed] + [
        milliwatts(sum(summed)), "100.00", f"{sum(named.values()):.0f}", f"{sum(attributed.values()):.1f}"])

    by_method = Counter(method.values())
    unattributed = [name for name, how in method.items() if how == "none" and kinds[name] != "fill"]
    fill = [name for name in method if kinds[name] == "fill"]
    note = (f"Cells without a hierarchical name were attributed by their loads ({by_method['loads']}), by their "
            f"drivers where they drive only ports ({by_method['drivers']}) and, for diodes, by the net they sit "
            f"on ({by_method['net']}). {split_cells} of them serve more than one unit, and their "
            f"{split_power * 1e3:.4f} mW is shared by load count. The {len(fill)} fill cells "
            f"({sum(instances[name]['total'] for name in fill) * 1e3:.4f} mW) have no connections and are listed "
            f"as layout-added, with {len(unattributed)} other cells "
            f"({sum(instances[name]['total'] for name in unattributed) * 1e3:.4f} mW) that reach no named cell. "
            f"other_mw holds tie cells, antenna diodes and fill cells.")
    return rows, note


def gate_label(name):
    return name[:-len(".u_cell")] if name.endswith(".u_cell") else name


def flop_table(design, cells, kinds, instances, activity, sinks, suffix, clocks):
    def rate(pin):
        if pin not in activity:
            fail(f"activity.tcl has no activity for {pin}")
        return activity[pin][0]

    rows, records = [], []
    for name in sorted(name for name in design.master if kinds[name] == "flop"):
        master = design.master[name]
        cell = cells[master]
        match = suffix.search(name)
        if not match or match.start() == 0 or SYNTHESIZED.fullmatch(name):
            fail(f"flop {name} carries no RTL register name")
        register = re.sub(r"(\[\d+\])+$", "", name[:match.start()])
        if name not in sinks:
            fail(f"the clock pin of flop {name} is not reached from {' or '.join(clocks)} through clkbuf_* "
                 f"cells and clock gates")
        clock, gate = sinks[name]
        clock_rate = rate(f"{name}.{cell['clock_pin']}")
        q_rate = rate(f"{name}.{cell['q_pin']}")
        toggles = q_rate / (activity[clock][0] / 2)
        row = instances[name]
        unit = unit_of(name) or "top"
        held = (not gate and clock_rate == activity[clock][0]
                and all(rate(f"{name}.{pin}") == 0 for pin in design.pins[name] if pin != cell["clock_pin"]))
        records.append({"unit": unit, "gated": bool(gate), "total": row["total"], "internal": row["internal"],
                        "toggles": toggles, "cell": master, "clock_rate": clock_rate, "held": held})
        rows.append([name, register, unit, master, gate_label(gate) if gate else "", clock, f"{row['total']:.6e}",
                     f"{row['internal']:.6e}", f"{clock_rate:.6g}", f"{q_rate:.6g}", f"{toggles:.4f}"])
    if not rows:
        fail("the netlist holds no flop")

    def summary(label, group):
        gated = [record for record in group if record["gated"]]
        ungated = [record for record in group if not record["gated"]]
        return [label, len(group), len(gated), len(ungated),
                milliwatts(sum(record["total"] for record in group)),
                milliwatts(sum(record["total"] for record in gated)),
                milliwatts(sum(record["total"] for record in ungated)),
                f"{statistics.fmean(record['toggles'] for record in group):.4f}"]

    by_unit = defaultdict(list)
    for record in records:
        by_unit[record["unit"]].append(record)
    unit_rows = [summary(unit, by_unit[unit]) for unit in
                 sorted(by_unit, key=lambda unit: -sum(record["total"] for record in by_unit[unit]))]
    unit_rows.append(summary("total", records))
    return rows, unit_rows, records


def gate_table(design, cells, kinds, instances, activity, buffers, gates, sinks, clocks):
    flops_behind, macros_behind = Counter(), Counter()
    flop_power = defaultdict(float)
    for name, (clock, gate) in sinks.items():
        if gate and kinds[name] == "macro":
            macros_behind[gate] += 1
        elif gate:
            flops_behind[gate] += 1
            flop_power[gate] += instances[name]["total"]
    buffer_count, buffer_power = Counter(), defaultdict(float)
    for name, (clock, gate) in buffers.items():
        buffer_count[gate] += 1
        buffer_power[gate] += instances[name]["total"]

    rows = []
    for name in sorted(name for name in design.master if kinds[name] == "gate"):
        if name not in gates:
            fail(f"the clock pin of clock gate {name} is not reached from {' or '.join(clocks)}")
        cell = cells[design.master[name]]
        pins = [f"{name}.{cell[role]}" for role in ("clock_pin", "enable_pin", "out_pin")]
        for pin in pins:
            if pin not in activity:
                fail(f"activity.tcl has no activity for {pin}")
        clock_rate, duty, passed = activity[pins[0]][0], activity[pins[1]][1], activity[pins[2]][0]
        clock, upstream = gates[name]
        rows.append([gate_label(name), name, clock, gate_label(upstream) if upstream else "",
                     flops_behind[name], macros_behind[name], f"{duty:.4f}",
                     f"{passed / clock_rate:.4f}" if clock_rate else "",
                     f"{instances[name]['total'] * 1e6:.3f}", buffer_count[name],
                     f"{buffer_power[name] * 1e6:.3f}", f"{flop_power[name] * 1e6:.3f}"])
    rows.sort(key=lambda row: (row[2], row[0]))

    notes = []
    for clock in clocks:
        ahead = sum(1 for value in buffers.values() if value == (clock, ""))
        behind = sum(1 for value in buffers.values() if value[0] == clock and value[1])
        flops = sum(1 for name, value in sinks.items() if value[0] == clock and kinds[name] == "flop")
        macros = sum(1 for name, value in sinks.items() if value[0] == clock and kinds[name] == "macro")
        count = sum(1 for value in gates.values() if value[0] == clock)
        notes.append(f"{clock}: {ahead} clkbuf_* cells ahead of the gates and {behind} behind them, {count} gates, "
                     f"{flops} flops, {macros} memories")
    return rows, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, type=Path, help="sign-off run folder")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--liberty", type=Path, help="typical Liberty of the kit, from PDK_ROOT when left out")
    parser.add_argument("--register-suffix", required=True,
                        help="regular expression of what synthesis appends to a register's name")
    parser.add_argument("--clock-slew", type=float, default=65.0, help="clock pin slew in ps")
    parser.add_argument("--voltage", type=float, default=1.2)
    parser.add_argument("--tolerance", type=float, default=0.5, help="percent")
    args = parser.parse_args()

    if not args.register_suffix:
        fail("--register-suffix is empty")
    try:
        suffix = re.compile(f"(?:{args.register_suffix})$")
    except re.error as error:
        fail(f"--register-suffix does not compile: {error}")
    liberty = args.liberty
    if liberty is None:
        if not os.environ.get("PDK_ROOT"):
            fail("PDK_ROOT is not set and no --liberty is given")
        liberty = Path(os.environ["PDK_ROOT"]) / KIT_LIBERTY
    run = args.run
    if not run.is_dir():
        fail(f"run folder {run} is missing")

    figures = read_report(run / "report.json")
    instances = read_instances(run / "power" / "instances.tsv")
    total = sum(row["total"] for row in instances.values())
    signoff_total = figures["power_mw"] / 1e3
    if signoff_total <= 0 or abs(total - signoff_total) > args.tolerance / 100 * signoff_total:
        fail(f"instances.tsv sums to {total * 1e3:.4f} mW, the sign-off's power_mw is {signoff_total * 1e3:.4f} mW, "
             f"more than {args.tolerance}% apart")
    activity = read_activity(run / "activity" / "activity.tcl")
    library = read_liberty(liberty)
    cells = describe_cells(library)
    _, ports, netlist = read_netlist(run / "layout" / "final.v")

    # fill cells are placed in the DEF only and have no connections to read
    for name in set(instances) - set(netlist):
        if FILL.match(instances[name]["cell"]):
            netlist[name] = (instances[name]["cell"], [])
    missing = sorted(set(instances) - set(netlist))
    extra = sorted(set(netlist) - set(instances))
    if missing or extra:
        fail(f"instances.tsv and final.v disagree: {len(missing)} instances only in the table "
             f"({' '.join(missing[:3])}), {len(extra)} only in the netlist ({' '.join(extra[:3])})")
    for name, row in instances.items():
        if row["cell"] != netlist[name][0]:
            fail(f"{name} is {row['cell']} in instances.tsv and {netlist[name][0]} in final.v")
    design = Design(ports, netlist, cells)
    kinds = {name: kind_of(name, master, cells) for name, master in design.master.items()}

    clocks = sorted(match.group(1) for key in figures if (match := re.fullmatch(r"period_(\w+)_ns", key))
                    and match.group(1) in ports)
    if not clocks:
        fail("report.json names no clock period of a port")
    for clock in clocks:
        if clock not in activity:
            fail(f"activity.tcl has no activity for clock port {clock}")
    buffers, gates, sinks, strays = trace_clocks(design, cells, clocks)

    class_rows, resum, worst = class_table(figures, instances, kinds)
    unit_rows, unit_note = unit_table(design, kinds, instances, total)
    flop_rows, flop_unit_rows, flop_records = flop_table(design, cells, kinds, instances, activity, sinks,
                                                         suffix, clocks)
    gate_rows, gate_notes = gate_table(design, cells, kinds, instances, activity, buffers, gates, sinks, clocks)
    energy = scan_flop_energy(library, cells, flop_records, args.clock_slew, args.voltage)

    args.out.mkdir(parents=True, exist_ok=True)
    header = source_lines(run)
    print("\n".join(header))
    tables = [
        ("classes.tsv", ["class", "signoff_mw", "resum_mw", "difference_mw", "share_pct", "cells"], class_rows),
        ("units.tsv", ["unit", "flops_mw", "clock_gates_mw", "logic_mw", "buffers_mw", "hold_mw", "macros_mw",
                       "other_mw", "total_mw", "share_pct", "cells_by_name", "cells_by_connection"], unit_rows),
        ("flops.tsv", ["instance", "register", "unit", "cell", "gated", "clock", "total_w", "internal_w",
                       "clk_transitions_per_s", "q_transitions_per_s", "q_toggles_per_cycle"], flop_rows),
        ("flops_by_unit.tsv", ["unit", "flops", "gated_flops", "ungated_flops", "flops_mw", "gated_mw",
                               "ungated_mw", "mean_q_toggles_per_cycle"], flop_unit_rows),
        ("gates.tsv", ["gate", "instance", "clock", "behind_gate", "register_sinks", "macro_sinks", "enable_duty",
                       "pass_share", "gate_uw", "clock_buffers", "clock_buffers_uw", "registers_uw"], gate_rows),
    ]
    label, difference, signoff = worst
    relative = f", {100 * difference / signoff:+.2e}%" if signoff else ""
    notes = {
        "classes.tsv": [f"The instances sum to {resum * 1e3:.4f} mW against power_mw {signoff_total * 1e3:.4f} mW. "
                        f"Re-summed by cell kind, the classes differ from the sign-off's by {abs(difference):.2e} W "
                        f"at most ({label}{relative})."],
        "units.tsv": [unit_note],
        "gates.tsv": gate_notes,
    }
    lost_buffers = sorted(name for name in design.master if CLOCK_BUFFER.match(name) and name not in buffers)
    if lost_buffers:
        notes["gates.tsv"].append(f"{len(lost_buffers)} clkbuf_* cells are not reached from a clock port: "
                                  f"{' '.join(lost_buffers[:5])}")
    if strays:
        notes["gates.tsv"].append(f"{len(strays)} other pins sit on clock nets: {' '.join(strays[:5])}")
    for name, columns, rows in tables:
        write_table(args.out / name, header + [f"# {note}" for note in notes.get(name, [])], columns, rows)
        if name != "flops.tsv":
            print()
            print(aligned(columns, rows))
            for note in notes.get(name, []):
                print(note)

    lines = header + [f"# liberty {liberty}", ""] + energy
    (args.out / "scan_flop_energy.txt").write_text("\n".join(lines) + "\n")
    print()
    print("\n".join(lines[len(header):]))
    print()
    print(f"written to {args.out}: {' '.join(name for name, *_ in tables)} scan_flop_energy.txt")
    return 0


if __name__ == "__main__":
    sys.exit(main())
