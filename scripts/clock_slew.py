#!/usr/bin/env python3
"""Slew at every pin of the clock trees of edch_sic, from the tables that
flow/clock_slew.tcl writes for each corner and mode, against the limit of
each corner that has one."""

import argparse
import sys
from pathlib import Path

COLUMNS = ["clock", "pin", "cell", "kind", "level", "slew_ns", "fanout"]
KINDS = {"buffer_in", "buffer_out", "gate_in", "gate_out", "register", "macro", "other"}
SINKS = {"register", "macro"}


class Failure(Exception):
    pass


def read_table(path, corner, mode, clocks):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines:
        raise Failure(f"{path} is empty")
    if lines[0] != f"# corner {corner} mode {mode}":
        raise Failure(f"{path} line 1 does not name corner {corner} and mode {mode}: {lines[0]!r}")
    if len(lines) < 2 or lines[1].split("\t") != COLUMNS:
        raise Failure(f"{path} line 2 is not the header {' '.join(COLUMNS)}")
    rows = []
    seen = set()
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise Failure(f"{path} line {number} has {len(fields)} fields, not {len(COLUMNS)}: {line!r}")
        clock, pin, cell, kind, level, slew, fanout = fields
        try:
            level = int(level)
            slew = float(slew)
            fanout = int(fanout)
        except ValueError:
            raise Failure(f"{path} line {number} is not understood: {line!r}")
        if clock not in clocks or kind not in KINDS or not pin or not cell or level < 0 or fanout < 0 \
                or not 0 <= slew < 100:
            raise Failure(f"{path} line {number} is not understood: {line!r}")
        if (clock, pin) in seen:
            raise Failure(f"{path} line {number} repeats {pin} of {clock}")
        seen.add((clock, pin))
        rows.append(dict(clock=clock, pin=pin, cell=cell, kind=kind, level=level, slew=slew, fanout=fanout))
    if not rows:
        raise Failure(f"{path} has no pins")
    return rows


def check(rows, path, limit, min_sinks, clocks):
    sinks = sum(row["kind"] in SINKS for row in rows)
    if sinks < min_sinks:
        raise Failure(f"{path} has {sinks} register and macro clock pins, fewer than {min_sinks}")
    for clock in clocks:
        if not any(row["clock"] == clock and row["kind"] == "register" for row in rows):
            raise Failure(f"{path} has no register clock pins of {clock}")
    worst = max(rows, key=lambda row: row["slew"])
    over = [row for row in rows if limit is not None and row["slew"] > limit]
    return sinks, worst, over


def parse_limits(items):
    limits = {}
    for item in items:
        corner, _, value = item.partition("=")
        try:
            limits[corner] = float(value)
        except ValueError:
            raise SystemExit(f"clock slew: limit {item!r} is not CORNER=NS")
    return limits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="folder of clock_slew_CORNER_MODE.tsv")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--clocks", nargs="+", default=["clk", "clk_smp"])
    parser.add_argument("--limit", action="append", default=[], metavar="CORNER=NS",
                        help="slew limit of a corner; a corner without one is reported only")
    parser.add_argument("--min-sinks", type=int, required=True,
                        help="fewest register and macro clock pins a table may hold")
    args = parser.parse_args()
    limits = parse_limits(args.limit)
    unknown = set(limits) - set(args.corners)
    if unknown:
        raise SystemExit(f"clock slew: limit for no corner checked: {' '.join(sorted(unknown))}")

    failed = False
    for corner in args.corners:
        limit = limits.get(corner)
        for mode in args.modes:
            path = args.folder / f"clock_slew_{corner}_{mode}.tsv"
            name = f"{corner} {mode}"
            try:
                rows = read_table(path, corner, mode, args.clocks)
                sinks, worst, over = check(rows, path, limit, args.min_sinks, args.clocks)
            except Failure as failure:
                print(f"FAIL {name}: {failure}")
                failed = True
                continue
            bound = f"limit {limit * 1000:.0f} ps" if limit is not None else "no limit"
            verdict = "FAIL" if over else "PASS" if limit is not None else "INFO"
            print(f"{verdict} {name}: worst {worst['slew'] * 1000:.1f} ps at {worst['pin']} ({worst['kind']}, "
                  f"{worst['clock']}), {len(over)} of {len(rows)} pins over ({bound}), {sinks} clock pins of "
                  "registers and macros")
            for kind in sorted(KINDS):
                of_kind = [row for row in rows if row["kind"] == kind]
                if of_kind:
                    top = max(of_kind, key=lambda row: row["slew"])
                    print(f"  {kind:<10} {len(of_kind):6d} pins, worst {top['slew'] * 1000:6.1f} ps at {top['pin']}")
            for row in sorted(over, key=lambda row: -row["slew"])[:20]:
                print(f"  over: {row['slew'] * 1000:.1f} ps at {row['pin']} ({row['kind']}, {row['cell']}, "
                      f"{row['clock']}, level {row['level']}, fanout {row['fanout']})")
            failed |= bool(over)
    print("clock slew FAIL" if failed else "clock slew PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
