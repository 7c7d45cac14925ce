#!/usr/bin/env python3
"""Write the signal pins of edch_sic for another outline: every pin on the same edge and in the
same order along it as in a placed pin script of the released outline, moved with the macro
gaps and channels that it serves.

The macros stand where flow/macro_place.tcl puts them for a core: the residual columns on the
south-east corner, one gap apart, the odd banks one channel above the even ones, and the north
row along the north edge with its gaps shared out evenly. Along each edge the pins keep their
place relative to what they serve:

- north: each pin keeps its share of its gap of the north row, 10 um inside the macros' ends;
- west: the pins keep their distance below the context RAM;
- east: the pins keep their height above the even bank of antenna 1, and are pressed into the
  channel between its halos if the channel is lower;
- south: each pin keeps its share of the edge from the die's corner to the halo of the west
  residual column.

Positions are then put on the routing grid of the edge's layer with at least the released
outline's smallest pitch between neighbours, so that no two pins swap places.
"""

import argparse
import math
import re
import sys

PLACE_PIN = re.compile(r"^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}$")
GRID = {"x": 0.48, "y": 0.42}
GAP_INSET = 10.0
NORTH_ROW = ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist",
             "RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]
BANK = "RM_IHPSG13_2P_512x32_c2_bm_bist"


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


class Outline:
    """Die, core and macro edges of one outline, as flow/macro_place.tcl places them."""

    def __init__(self, core, margin, channel, gap, halo, sizes):
        width, height = core
        mx, my = margin
        self.die = (2 * mx + width, 2 * my + height)
        x0, y0, x1, y1 = mx, my, mx + width, my + height
        bank_w, bank_h = sizes[BANK]
        column_1 = x1 - bank_w
        column_0 = column_1 - gap - bank_w
        self.bank_even_top = y0 + bank_h
        self.bank_odd_bottom = y0 + bank_h + channel
        self.west_column = column_0
        widths = [sizes[m][0] for m in NORTH_ROW]
        share = (width - sum(widths)) / (len(NORTH_ROW) - 1)
        self.north = []
        x = x0
        for w in widths:
            self.north.append((x, x + w))
            x += w + share
        self.context_bottom = y1 - sizes[NORTH_ROW[0]][1]
        self.halo = halo

    def north_gaps(self):
        return [(left[1] + GAP_INSET, right[0] - GAP_INSET) for left, right in zip(self.north, self.north[1:])]

    def east_span(self):
        return self.bank_even_top + self.halo, self.bank_odd_bottom - self.halo

    def south_span(self):
        return 0.0, self.west_column - self.halo


def read_pins(path):
    pins = []
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        match = PLACE_PIN.match(line)
        if not match:
            sys.exit(f"outline_pins: cannot read {line!r} in {path}")
        name, layer, x, y, w, h = match.groups()
        pins.append([name, layer, float(x), float(y), w, h])
    return pins


def edge(pin, die):
    x, y = pin[2], pin[3]
    if x < 1:
        return "west"
    if x > die[0] - 1:
        return "east"
    if y < 1:
        return "south"
    if y > die[1] - 1:
        return "north"
    sys.exit(f"outline_pins: {pin[0]} is on no edge")


def affine(value, old, new):
    return new[0] + (value - old[0]) * (new[1] - new[0]) / (old[1] - old[0])


def settle(values, step, pitch, low, high, name):
    """Snap positions in order onto the grid, at least pitch apart, inside [low, high]."""
    pitch = max(step, round(pitch / step) * step)
    order = sorted(range(len(values)), key=lambda i: values[i])
    snapped = [0.0] * len(values)
    last = None
    for i in order:
        value = max(round(values[i] / step), math.ceil(low / step - 1e-6)) * step
        if last is not None and value < last + pitch - 1e-6:
            value = last + pitch
        snapped[i] = value
        last = value
    overflow = max(snapped) - high if snapped else 0
    if overflow > 1e-6:
        # push back from the far end, keeping the pitch
        last = None
        for i in reversed(order):
            value = min(snapped[i], high if last is None else last - pitch)
            value = math.floor(value / step + 1e-6) * step
            snapped[i] = value
            last = value
    if snapped and (min(snapped) < low - 1e-6 or max(snapped) > high + 1e-6):
        sys.exit(f"outline_pins: the {name} pins need {len(values)} places of {pitch:.2f} um, "
                 f"and {min(snapped):.2f} to {max(snapped):.2f} um leaves {low:.2f} to {high:.2f} um")
    return snapped


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("pins", help="place_pin script of the released outline")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--from-core", type=float, nargs=2, required=True)
    parser.add_argument("--from-channel", type=float, required=True)
    parser.add_argument("--core", type=float, nargs=2, required=True)
    parser.add_argument("--channel", type=float, required=True)
    parser.add_argument("--margin", type=float, nargs=2, required=True)
    parser.add_argument("--gap", type=float, required=True)
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    old = Outline(args.from_core, args.margin, args.from_channel, args.gap, args.halo, sizes)
    new = Outline(args.core, args.margin, args.channel, args.gap, args.halo, sizes)
    pins = read_pins(args.pins)
    sides = {}
    for pin in pins:
        sides.setdefault(edge(pin, old.die), []).append(pin)

    moved = {}
    # north: share of the pin's gap
    groups = {}
    for pin in sides.get("north", []):
        gap = next((k for k, (a, b) in enumerate(old.north_gaps()) if a - 1e-6 <= pin[2] <= b + 1e-6), None)
        if gap is None:
            sys.exit(f"outline_pins: {pin[0]} lies in no gap of the north row")
        groups.setdefault(gap, []).append(pin)
    pitch = {}
    for side, members in sides.items():
        axis = 2 if side in ("north", "south") else 3
        ordered = sorted(p[axis] for p in members)
        pitch[side] = min((b - a for a, b in zip(ordered, ordered[1:])), default=1.0)
    for gap, members in groups.items():
        span_old, span_new = old.north_gaps()[gap], new.north_gaps()[gap]
        xs = settle([affine(p[2], span_old, span_new) for p in members], GRID["x"], pitch["north"],
                    span_new[0], span_new[1], f"north gap {gap}")
        for pin, x in zip(members, xs):
            moved[pin[0]] = (x, new.die[1] - 0.36)
    # west: distance below the context RAM
    members = sides.get("west", [])
    shift = new.context_bottom - old.context_bottom
    ys = settle([p[3] + shift for p in members], GRID["y"], pitch.get("west", 1.0),
                0.0, new.context_bottom - new.halo, "west")
    for pin, y in zip(members, ys):
        moved[pin[0]] = (0.36, y)
    # east: height above the even bank of antenna 1, inside the channel between the halos
    members = sides.get("east", [])
    span_old, span_new = old.east_span(), new.east_span()
    ys = [p[3] - span_old[0] + span_new[0] for p in members]
    if members and max(ys) > span_new[1]:
        ys = [affine(p[3], span_old, span_new) for p in members]
    ys = settle(ys, GRID["y"], pitch.get("east", 1.0), span_new[0], span_new[1], "east")
    for pin, y in zip(members, ys):
        moved[pin[0]] = (new.die[0] - 0.36, y)
    # south: share of the edge west of the residual columns' halo
    members = sides.get("south", [])
    span_old, span_new = old.south_span(), new.south_span()
    xs = settle([affine(p[2], span_old, span_new) for p in members], GRID["x"], pitch.get("south", 1.0),
                span_new[0] + 1.0, span_new[1], "south")
    for pin, x in zip(members, xs):
        moved[pin[0]] = (x, 0.36)

    # the order along every edge must be the released one
    for side, members in sides.items():
        axis = 0 if side in ("north", "south") else 1
        before = [p[0] for p in sorted(members, key=lambda p: p[2 + axis])]
        after = sorted(members, key=lambda p: moved[p[0]][axis])
        if before != [p[0] for p in after]:
            sys.exit(f"outline_pins: the {side} pins would change their order")

    with open(args.out, "w") as out:
        out.write(f"# written by flow/outline_pins.py from {args.pins} for a core of "
                  f"{args.core[0]:g} x {args.core[1]:g} um and a residual channel of {args.channel:g} um\n")
        for name, layer, x, y, w, h in sorted(pins, key=lambda p: p[0]):
            nx, ny = moved[name]
            out.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{nx:.3f} {ny:.3f}}} "
                      f"-pin_size {{{w} {h}}}\n")
    for side in ("north", "west", "east", "south"):
        members = sides.get(side, [])
        axis = 0 if side in ("north", "south") else 1
        values = [moved[p[0]][axis] for p in members]
        print(f"outline_pins: {side} {len(members)} pins from {min(values):.2f} to {max(values):.2f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
