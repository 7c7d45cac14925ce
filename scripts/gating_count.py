#!/usr/bin/env python3
"""Counts what finer clock gating would save, group by group, in the sign-off's terms.

A register group stops its clock in the cycles where it holds its value. The
saving per stopped flop-cycle is the flop's clock-pin energy as the sign-off
charges it plus the clock tree's energy per register behind a gate, both
measured on the same run. A group with a load enable gets a gate on that
enable, so its hold share bounds the share of cycles that the gate is off. A
group without one needs a new enable in the RTL, and is listed apart.
"""

import argparse
import csv
import re
import statistics
import sys
from collections import defaultdict


def read_table(path, columns):
    rows = []
    with open(path, newline="") as table:
        lines = [line for line in table if not line.startswith("#")]
    reader = csv.DictReader(lines, delimiter="\t")
    missing = [column for column in columns if column not in (reader.fieldnames or [])]
    if missing:
        sys.exit(f"gating_count: {path} lacks the columns {' '.join(missing)}")
    for number, row in enumerate(reader, start=2):
        if None in row.values() or None in row:
            sys.exit(f"gating_count: {path}: row {number} is short or long")
        rows.append(row)
    if not rows:
        sys.exit(f"gating_count: {path} has no rows")
    return rows


def number(row, key, path):
    try:
        return float(row[key])
    except ValueError:
        sys.exit(f"gating_count: {path}: {key} of {row.get('group') or row.get('instance')} is {row[key]!r}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--hold", required=True, help="hold share per register group (make hold-share)")
    parser.add_argument("--flops", required=True, help="flops.tsv of make power-report")
    parser.add_argument("--gates", required=True, help="gates.tsv of make power-report")
    parser.add_argument("--enable-kind", required=True, help="regular expression of a flop name with a load enable")
    parser.add_argument("--frequency-mhz", type=float, default=115.2)
    parser.add_argument("--min-hold", type=float, default=0.5, help="smallest hold share worth a gate")
    parser.add_argument("--min-flops", type=int, default=4)
    parser.add_argument("--gate-uw", type=float, default=10.0,
                        help="cost of a new gate with the buffer at the root of its branch")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    enable = re.compile(args.enable_kind)
    cycle_hz = args.frequency_mhz * 1e6

    # flop clock energy as charged: idle ungated flops, whose power is their clock pin's
    flops = read_table(args.flops, ["instance", "register", "gated", "clock", "internal_w", "q_toggles_per_cycle"])
    by_group = defaultdict(list)
    for row in flops:
        by_group[row["register"]].append(row)
    idle = [number(row, "internal_w", args.flops) / cycle_hz for row in flops
            if not row["gated"] and row["clock"] == "clk" and number(row, "q_toggles_per_cycle", args.flops) == 0]
    if len(idle) < 10:
        sys.exit(f"gating_count: only {len(idle)} idle ungated flops, too few to read the clock energy from")
    flop_fj = statistics.median(idle) * 1e15

    # clock tree energy per register-cycle behind the gates on clk
    gates = read_table(args.gates, ["gate", "clock", "register_sinks", "pass_share", "clock_buffers_uw"])
    spent = sum(number(row, "clock_buffers_uw", args.gates) for row in gates if row["clock"] == "clk")
    passed = sum(number(row, "register_sinks", args.gates) * number(row, "pass_share", args.gates)
                 for row in gates if row["clock"] == "clk")
    if passed <= 0:
        sys.exit("gating_count: no register-cycles pass the gates on clk")
    tree_fj = spent * 1e-6 / (passed * cycle_hz) * 1e15
    stop_fj = flop_fj + tree_fj

    hold = read_table(args.hold, ["group", "unit", "flops", "clock", "hold_share", "gate", "clocked_hold_share",
                                  "clocked_edges", "edges"])
    lines = []
    rows = []
    for row in hold:
        group = row["group"]
        if group not in by_group:
            sys.exit(f"gating_count: {group} of {args.hold} has no flop in {args.flops}")
        count = int(row["flops"])
        if count != len(by_group[group]):
            sys.exit(f"gating_count: {group} has {count} flops in {args.hold} and {len(by_group[group])} in {args.flops}")
        if row["clock"] != "clk":
            continue
        has_enable = any(enable.search(flop["instance"]) for flop in by_group[group])
        share = number(row, "hold_share", args.hold)
        if row["gate"]:
            # a finer gate inside a gated branch stops only the cycles that pass it
            passing = number(row, "clocked_edges", args.hold) / number(row, "edges", args.hold)
            stopped = passing * number(row, "clocked_hold_share", args.hold)
            kind = "gated, finer gate"
        else:
            stopped = share
            kind = "load enable" if has_enable else "no enable"
        if count < args.min_flops or stopped < args.min_hold * (1 if not row["gate"] else 0.1):
            continue
        saving_uw = count * stopped * stop_fj * 1e-15 * cycle_hz * 1e6
        rows.append(dict(group=group, unit=row["unit"], flops=count, kind=kind, gate=row["gate"],
                         hold=share, stopped=stopped, saving_uw=saving_uw,
                         net_uw=saving_uw - args.gate_uw))

    lines.append(f"# {args.hold}, {args.flops}, {args.gates}")
    lines.append(f"# flop clock energy as charged {flop_fj:.2f} fJ a cycle (median of {len(idle)} idle ungated flops),"
                 f" clock tree behind gates {tree_fj:.2f} fJ a register-cycle, {stop_fj:.2f} fJ a stopped flop-cycle")
    lines.append(f"# a new gate costs {args.gate_uw} uW; groups of {args.min_flops} flops or more, stopped in at least"
                 f" {args.min_hold:.0%} of cycles (a tenth of that for a finer gate in a gated branch)")
    lines.append("\t".join(["group", "unit", "flops", "kind", "gate", "hold_share", "stopped_share", "saving_uw",
                            "net_uw"]))
    totals = defaultdict(lambda: [0, 0, 0.0])
    for row in sorted(rows, key=lambda item: -item["net_uw"]):
        lines.append("\t".join([row["group"], row["unit"], str(row["flops"]), row["kind"], row["gate"],
                                f"{row['hold']:.3f}", f"{row['stopped']:.3f}", f"{row['saving_uw']:.1f}",
                                f"{row['net_uw']:.1f}"]))
        if row["net_uw"] > 0:
            total = totals[row["kind"]]
            total[0] += 1
            total[1] += row["flops"]
            total[2] += row["net_uw"]
    with open(args.out, "w") as table:
        table.write("\n".join(lines) + "\n")
    print("\n".join(lines[:3]))
    for kind, (groups, count, net) in sorted(totals.items()):
        print(f"{kind}: {groups} groups, {count} flops, net saving {net / 1000:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
