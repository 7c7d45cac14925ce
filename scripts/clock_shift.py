#!/usr/bin/env python3
"""Where a change of a routed layout moved the clock's mean arrival: the
shift of the mean over all registers and over the port registers, split by
clock net into what each net's stage (its driver and its wires) added."""

import argparse
import csv
import sys
from collections import defaultdict

FIELDS = ["net", "driver_in", "driver_in_ns", "load", "load_ns", "kind", "port_register", "cap_ff"]


def load(path):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        raise SystemExit(f"clock shift: {path} cannot be read: {error}")
    if not rows or list(rows[0].keys()) != FIELDS:
        raise SystemExit(f"clock shift: {path} is not a table of {' '.join(FIELDS)}")
    table = {}
    for row in rows:
        try:
            row["driver_in_ns"] = float(row["driver_in_ns"])
            row["load_ns"] = float(row["load_ns"])
            row["cap_ff"] = float(row["cap_ff"])
        except ValueError:
            raise SystemExit(f"clock shift: {path}: a number cannot be read in {row}")
        if row["load"] in table:
            raise SystemExit(f"clock shift: {path}: load {row['load']} comes twice")
        table[row["load"]] = row
    return table


def weights(table, port_only):
    """Registers at or below each load pin."""
    below = defaultdict(list)
    for row in table.values():
        below[row["driver_in"]].append(row["load"])
    counted = {}

    def count(pin):
        if pin in counted:
            return counted[pin]
        row = table[pin]
        if row["kind"] == "register":
            total = 1 if (not port_only or row["port_register"] == "1") else 0
        elif row["kind"] == "macro":
            total = 0
        else:
            total = sum(count(load) for load in below[pin])
        counted[pin] = total
        return total

    for pin in table:
        count(pin)
    return counted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="clock net table of the layout before the change")
    parser.add_argument("after", help="clock net table of the layout after it")
    parser.add_argument("--rerouted", required=True, help="nets whose wires the change removed and routed again")
    parser.add_argument("--top", type=int, default=12)
    args = parser.parse_args()
    before = load(args.before)
    after = load(args.after)
    if set(before) != set(after):
        raise SystemExit(f"clock shift: the trees differ in {len(set(before) ^ set(after))} pins")
    rerouted = {line.strip() for line in open(args.rerouted) if line.strip()}
    nets = {row["net"] for row in before.values()}
    clock_rerouted = nets & rerouted
    print(f"{len(nets)} clock nets, {len(clock_rerouted)} of them routed again by the change")

    for label, port_only in (("registers", False), ("port registers", True)):
        weight = weights(before, port_only)
        registers = [pin for pin, row in before.items() if row["kind"] == "register"
                     and (not port_only or row["port_register"] == "1")]
        mean_before = sum(before[pin]["load_ns"] for pin in registers) / len(registers)
        mean_after = sum(after[pin]["load_ns"] for pin in registers) / len(registers)
        shift = mean_after - mean_before
        by_net = defaultdict(float)
        for pin, row in before.items():
            stage_before = row["load_ns"] - row["driver_in_ns"]
            stage_after = after[pin]["load_ns"] - after[pin]["driver_in_ns"]
            by_net[row["net"]] += (stage_after - stage_before) * weight[pin] / len(registers)
        from_rerouted = sum(value for net, value in by_net.items() if net in clock_rerouted)
        from_others = sum(value for net, value in by_net.items() if net not in clock_rerouted)
        print(f"{label}: {len(registers)}, mean {mean_before:.4f} -> {mean_after:.4f} ns, shift {shift * 1000:+.2f} ps")
        print(f"  from the {len(clock_rerouted)} clock nets routed again {from_rerouted * 1000:+.2f} ps,"
              f" from the other {len(nets) - len(clock_rerouted)} {from_others * 1000:+.2f} ps")
        if abs(from_rerouted + from_others - shift) > 1e-4:
            raise SystemExit(f"clock shift: the nets' parts add to {(from_rerouted + from_others) * 1000:+.3f} ps,"
                             f" not the shift of {shift * 1000:+.3f} ps")
        print(f"  largest parts (net, routed again, part ps, capacitance before and after fF):")
        for net, value in sorted(by_net.items(), key=lambda item: -abs(item[1]))[:args.top]:
            cap_before = next(row["cap_ff"] for row in before.values() if row["net"] == net)
            cap_after = next(row["cap_ff"] for row in after.values() if row["net"] == net)
            print(f"    {net} {'yes' if net in clock_rerouted else 'no'} {value * 1000:+.3f}"
                  f" {cap_before:.2f} {cap_after:.2f}")

    cap_changed = defaultdict(list)
    seen = set()
    for row in before.values():
        if row["net"] in seen:
            continue
        seen.add(row["net"])
        cap_after = next(r["cap_ff"] for r in after.values() if r["net"] == row["net"])
        group = "routed again" if row["net"] in clock_rerouted else "kept"
        cap_changed[group].append(cap_after - row["cap_ff"])
    for group, changes in sorted(cap_changed.items()):
        moved = [change for change in changes if abs(change) >= 0.01]
        print(f"capacitance of the {len(changes)} {group} clock nets: {len(moved)} changed by 0.01 fF or more,"
              f" total {sum(changes):+.2f} fF, largest {max(changes, key=abs):+.2f} fF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
