#!/usr/bin/env python3
"""Draw a routed edch_sic as macros, standard cells coloured by unit and pins coloured by
interface, and write the legend as a reStructuredText table."""

import argparse
import os
import re
import struct
import sys
import textwrap
import zlib
from collections import Counter, defaultdict

import numpy as np
import klayout.db as kdb

UNITS = [
    ("u_smp_input", "sample input", "olive", "#bcbd22"),
    ("u_scheduler", "time base and scheduler", "brown", "#8c564b"),
    ("u_front.u_decoder", "packet decoder", "purple", "#9467bd"),
    ("u_front.u_symbol", "symbol unit", "red", "#d62728"),
    ("u_front.u_hard_bit_input", "hard-bit input", "pink", "#e377c2"),
    ("u_front.u_context_arbiter", "context arbiter", "orange", "#ff7f0e"),
    ("u_front.u_status", "status", "black", "#000000"),
    ("u_stage_ctrl", "staging control", "indigo", "#393b79"),
    ("u_spreader", "spreader", "green", "#2ca02c"),
    ("u_combiner", "combiner", "blue", "#1f77b4"),
    ("u_residual", "residual unit", "cyan", "#17becf"),
    ("u_reset_sync_core u_reset_sync_smp", "reset synchronizers", "gold", "#e7ba52"),
]
UNREACHED = ("no named register reached", "grey", "#a0a0a0")

INTERFACES = [
    ("llr_ hb_", "decoder streams (LLR and hard bits)", "magenta", "#c51b8a"),
    ("est_ stat_", "estimate stream and status", "dark orange", "#d95f02"),
    ("smp_", "sample stream", "dark green", "#1b7837"),
    ("res_", "residual stream", "dark blue", "#08519c"),
    ("clk clk_smp rst_n test_mode scan_", "clocks, reset and scan", "black", "#000000"),
]

BACKGROUND = "#ffffff"
CORE = "#f3f3f3"
DIE_EDGE = "#606060"
MACRO_FILL = "#d4d8de"
MACRO_EDGE = "#303030"
SKIPPED_CELLS = re.compile(r"fill|decap|tap|antenna", re.I)


def rgb(colour):
    return np.array([int(colour[i:i + 2], 16) for i in (1, 3, 5)], dtype=float)


def read_lefs(paths):
    sizes = {}
    blocks = set()
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 2 and words[0] == "CLASS" and words[1] == "BLOCK":
                blocks.add(name)
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes, blocks


def def_statements(lines, end):
    statement = []
    for line in lines:
        if line.startswith(end):
            return
        statement.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(statement)
            statement = []


def read_def(path):
    die = None
    units = 1000.0
    components = {}
    pins = {}
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                for statement in def_statements(lines, "END COMPONENTS"):
                    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                    if not place:
                        continue
                    words = statement.split()
                    components[words[1].replace("\\", "")] = (
                        words[2], int(place.group(1)) / units, int(place.group(2)) / units, place.group(3))
            elif line.startswith("PINS"):
                for statement in def_statements(lines, "END PINS"):
                    if "USE POWER" in statement or "USE GROUND" in statement:
                        continue
                    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
                    if not place:
                        sys.exit(f"unit_picture: pin without a place: {statement[:80]}")
                    pins[statement.split()[1].replace("\\", "")] = (
                        int(place.group(1)) / units, int(place.group(2)) / units)
            elif line.startswith(("SPECIALNETS", "NETS")):
                break
    if die is None or not components:
        sys.exit(f"unit_picture: no die area or components in {path}")
    return die, components, pins


def read_netlist(path, cell_types):
    text = open(path).read()
    instances = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);\s*$", re.M | re.S)
    connection = re.compile(r"\.\w+\(\s*(\\\S+|[^\s()]+)\s*\)")
    for cell_type, name, body in statement.findall(text):
        if cell_type not in cell_types:
            continue
        nets = [net for net in connection.findall(body) if not re.match(r"\d+'", net)]
        instances[name.lstrip("\\")] = nets
    if not instances:
        sys.exit(f"unit_picture: no cells of the libraries found in {path}")
    return instances


def unit_of_name(name):
    for index, (prefixes, *_) in enumerate(UNITS):
        for prefix in prefixes.split():
            if name.startswith(prefix + "."):
                return index
    return -1


def assign_units(instances, macros, largest_net):
    # seeds are the cells that kept an RTL name inside a unit
    names = list(instances)
    unit = np.array([unit_of_name(name) for name in names])
    seeds = int((unit >= 0).sum())

    # an unbuffered net of many pins (a reset or scan enable) would join units at random, so
    # it is not followed, and the search never crosses a memory
    members = defaultdict(list)
    for index, name in enumerate(names):
        if name in macros:
            continue
        for net in instances[name]:
            members[net].append(index)
    nets_of = defaultdict(list)
    for net, cells in members.items():
        if len(cells) <= largest_net:
            for index in cells:
                nets_of[index].append(net)

    # multi-source breadth-first search, each new cell taking the majority of its assigned neighbours
    frontier = list(np.flatnonzero(unit >= 0))
    while frontier:
        votes = defaultdict(Counter)
        for index in frontier:
            for net in nets_of[index]:
                for other in members[net]:
                    if unit[other] < 0:
                        votes[other][unit[index]] += 1
        for other, count in votes.items():
            unit[other] = min(count, key=lambda key: (-count[key], key))
        frontier = list(votes)
    return dict(zip(names, unit)), seeds


def interface_of_pin(name):
    for index, (prefixes, *_) in enumerate(INTERFACES):
        for prefix in prefixes.split():
            if name == prefix or (prefix.endswith("_") and name.startswith(prefix)):
                return index
    sys.exit(f"unit_picture: pin {name} belongs to no interface")


def text_coverage(text, height):
    # glyphs come from KLayout's own font, rasterized at 8 x 8 samples a pixel
    generator = kdb.TextGenerator.default_generator()
    region = generator.text(text, 1 / 8, height / generator.dheight())
    box = region.bbox()
    columns, rows = box.width() // 8 + 2, box.height() // 8 + 2
    area = region.rasterize(kdb.Point(box.left - 8, box.bottom - 8), kdb.Vector(8, 8), columns, rows)
    return np.array(area)[::-1] / 64


def write_png(path, image, comment):
    height, width, _ = image.shape
    rows = np.concatenate([np.zeros((height, 1), np.uint8), image.reshape(height, -1)], axis=1)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"tEXt", b"Comment\0" + comment.encode()))
        out.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--legend", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--largest-net", type=int, default=32)
    parser.add_argument("--contrast", type=float, default=1.8)
    args = parser.parse_args()

    sizes, blocks = read_lefs(args.lef)
    die, components, pins = read_def(args.def_file)
    unknown = {cell_type for cell_type, *_ in components.values()} - set(sizes)
    if unknown:
        sys.exit(f"unit_picture: no LEF for {', '.join(sorted(unknown))}")
    instances = read_netlist(args.netlist, sizes)
    macros = {name for name, (cell_type, *_) in components.items() if cell_type in blocks}
    unit_of, seeds = assign_units(instances, macros, args.largest_net)

    # classes: background, core, units, unreached, macro fill and edge, die edge, interfaces
    colours = [BACKGROUND, CORE] + [colour for *_, colour in UNITS] + [UNREACHED[2]]
    unreached = len(colours) - 1
    macro_fill, macro_edge, die_edge = len(colours), len(colours) + 1, len(colours) + 2
    colours += [MACRO_FILL, MACRO_EDGE, DIE_EDGE]
    first_interface = len(colours)
    colours += [colour for *_, colour in INTERFACES]

    # canvas at four samples a pixel, with a margin for the pin marks
    samples = 4
    margin = 18
    scale = (args.width - 2 * margin) / (die[2] - die[0])
    width = args.width
    height = int(round((die[3] - die[1]) * scale)) + 2 * margin
    canvas = np.zeros((height * samples, width * samples), np.uint8)

    def box(x0, y0, x1, y1):
        left = int(round((margin + (x0 - die[0]) * scale) * samples))
        right = int(round((margin + (x1 - die[0]) * scale) * samples))
        top = int(round((height - margin - (y1 - die[1]) * scale) * samples))
        bottom = int(round((height - margin - (y0 - die[1]) * scale) * samples))
        return slice(max(top, 0), max(bottom, top + 1)), slice(max(left, 0), max(right, left + 1))

    canvas[box(*die)] = die_edge
    inner = samples
    rows, columns = box(*die)
    canvas[rows.start + inner:rows.stop - inner, columns.start + inner:columns.stop - inner] = 1

    # standard cells
    drawn = Counter()
    missing = []
    for name, (cell_type, x, y, orient) in components.items():
        if name in macros or SKIPPED_CELLS.search(cell_type):
            continue
        if name not in unit_of:
            missing.append(name)
            continue
        cell_width, cell_height = sizes[cell_type]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        index = unit_of[name]
        canvas[box(x, y, x + cell_width, y + cell_height)] = 2 + index if index >= 0 else unreached
        drawn[index] += 1
    if missing:
        sys.exit(f"unit_picture: {len(missing)} placed cells are not in the netlist, e.g. {missing[0]}")

    # macros, filled and outlined
    labels = []
    for name in sorted(macros):
        cell_type, x, y, orient = components[name]
        macro_width, macro_height = sizes[cell_type]
        if orient in ("E", "W", "FE", "FW"):
            macro_width, macro_height = macro_height, macro_width
        rows, columns = box(x, y, x + macro_width, y + macro_height)
        canvas[rows, columns] = macro_edge
        canvas[rows.start + inner:rows.stop - inner, columns.start + inner:columns.stop - inner] = macro_fill
        labels.append((name.rsplit(".", 1)[0], (rows.start + rows.stop) / 2 / samples,
                       (columns.start + columns.stop) / 2 / samples))

    # pins as marks outside the die edge
    mark = 12 / scale
    half = 1 / scale
    sides = defaultdict(Counter)
    for name, (x, y) in pins.items():
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        shapes = {"west": (die[0] - mark, y - half, die[0], y + half),
                  "east": (die[2], y - half, die[2] + mark, y + half),
                  "south": (x - half, die[1] - mark, x + half, die[1]),
                  "north": (x - half, die[3], x + half, die[3] + mark)}
        interface = interface_of_pin(name)
        canvas[box(*shapes[side])] = first_interface + interface
        sides[interface][side] += 1

    # average the samples of each pixel
    palette = np.array([rgb(colour) for colour in colours])
    shares = np.zeros((height, width, len(colours)))
    blocks = canvas.reshape(height, samples, width, samples)
    for index in range(len(colours)):
        shares[:, :, index] = (blocks == index).mean(axis=(1, 3))

    # rows are only 1.5 pixels high, so the cells' share of a pixel is raised to keep the colours
    # of half-filled regions from fading into the core
    cells = slice(2, unreached + 1)
    covered = shares[:, :, cells].sum(axis=2, keepdims=True)
    raised = np.minimum(1, args.contrast * covered)
    others = np.ones(len(colours), bool)
    others[cells] = False
    shares[:, :, cells] *= np.divide(raised, covered, out=np.zeros_like(covered), where=covered > 0)
    shares[:, :, others] *= np.divide(1 - raised, 1 - covered, out=np.zeros_like(covered), where=covered < 1)
    image = shares @ palette

    # macro names
    for label, row, column in labels:
        coverage = text_coverage(label, 11)
        top = int(row - coverage.shape[0] / 2)
        left = int(column - coverage.shape[1] / 2)
        area = image[top:top + coverage.shape[0], left:left + coverage.shape[1]]
        area[:] = area * (1 - coverage[:, :, None]) + rgb(MACRO_EDGE) * coverage[:, :, None]

    source = (f"written by flow/unit_picture.py from {os.path.relpath(args.def_file)} "
              f"and {os.path.relpath(args.netlist)}")
    write_png(args.png, np.clip(np.round(image), 0, 255).astype(np.uint8), source)

    # legend
    lost = {components[name][0] for name, unit in unit_of.items() if unit < 0 and name not in macros}
    ties = " (the memories' tie cells)" if lost and all(re.match(r"sg13g2_tie", kind) for kind in lost) else ""
    named = Counter(unit for name, unit in unit_of.items() if unit_of_name(name) >= 0)
    note = (
        "Standard cells are coloured by the unit they belong to. Registers and clock gates keep "
        "their RTL names, which give the unit, and so do the tie cells named after a register. "
        "Every other cell (logic, buffers, clock tree, hold and repair cells) is assigned by a "
        "breadth-first search over the netlist that starts from all named cells at once, in which "
        "a cell reached in a step takes the unit that most of its assigned neighbours have. Nets "
        f"of more than {args.largest_net} pins are not followed, and the search does not cross the "
        "memories. Fill, tap and antenna diode cells are not drawn.")
    lines = [
        f".. {source}",
        "",
        textwrap.fill(note, 92),
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - colour",
        "     - unit",
        "     - cells named in the RTL",
        "     - cells drawn",
    ]
    for index, (_, unit, colour_name, colour) in enumerate(UNITS):
        lines += [f"   * - {colour_name} ``{colour}``", f"     - {unit}",
                  f"     - {named[index]}", f"     - {drawn[index]}"]
    lines += [f"   * - {UNREACHED[1]} ``{UNREACHED[2]}``", f"     - {UNREACHED[0]}{ties}",
              "     - 0", f"     - {drawn[-1]}"]
    lines += ["", ".. list-table::", "   :header-rows: 1", "",
              "   * - colour", "     - interface", "     - pins", "     - edge"]
    for index, (_, interface, colour_name, colour) in enumerate(INTERFACES):
        edges = ", ".join(side for side, _ in sides[index].most_common())
        lines += [f"   * - {colour_name} ``{colour}``", f"     - {interface}",
                  f"     - {sum(sides[index].values())}", f"     - {edges}"]
    with open(args.legend, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{args.png}: {width} x {height} px, {sum(drawn.values())} cells drawn, {seeds} named, "
          f"{drawn[-1]} reached no named register, {len(macros)} macros, {len(pins)} pins")


if __name__ == "__main__":
    main()
