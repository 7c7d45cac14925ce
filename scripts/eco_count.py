#!/usr/bin/env python3
"""Gates and flops that the late change adds to edch_sic, from the netlists
before and after the ECO.

Instances are matched by name. Fill cells are left out. A flop is a cell with
a clock pin; every other standard cell counts as a gate, buffers and tie
cells included.
"""

import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
FILL = re.compile(r"^sg13g2_(fill|decap)_")
FLOP = re.compile(r"^sg13g2_s?df")


def instances(path):
    text = open(path, errors="replace").read()
    if "endmodule" not in text:
        sys.exit(f"eco_count: {path} is not a whole netlist")
    found = {}
    for kind, name in INSTANCE.findall(text):
        if kind in KEYWORDS:
            continue
        found[name.lstrip("\\")] = kind
    if not found:
        sys.exit(f"eco_count: no instances in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--estimate-gates", type=int, help="the planned size, printed against the count")
    parser.add_argument("--max-gates", type=int, required=True, help="gates must stay below this")
    parser.add_argument("--max-flops", type=int, required=True, help="flops may reach this")
    args = parser.parse_args()

    before = instances(args.before)
    after = instances(args.after)
    added = {name: kind for name, kind in after.items() if name not in before and not FILL.match(kind)}
    removed = {name: kind for name, kind in before.items() if name not in after and not FILL.match(kind)}
    changed = {name: (before[name], kind) for name, kind in after.items()
               if name in before and before[name] != kind and not FILL.match(kind)}

    flops = sorted(name for name, kind in added.items() if FLOP.match(kind))
    gates = len(added) - len(flops)
    kinds = collections.Counter(kind for kind in added.values())
    print(f"added: {len(added)} cells, {gates} gates and {len(flops)} flops")
    print("by cell: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))
    for name in flops:
        print(f"flop: {name} ({added[name]})")
    print(f"removed: {len(removed)} cells; resized: {len(changed)} cells")

    if args.estimate_gates:
        over = "over" if gates >= args.estimate_gates else "within"
        print(f"estimate: {gates} gates against the planned under {args.estimate_gates}, "
              f"{gates / args.estimate_gates:.2f} times, {over} it")
    failed = False
    if gates >= args.max_gates:
        print(f"FAIL gates: {gates}, ceiling under {args.max_gates}")
        failed = True
    else:
        print(f"PASS gates: {gates}, ceiling under {args.max_gates}")
    if len(flops) > args.max_flops:
        print(f"FAIL flops: {len(flops)}, limit {args.max_flops}")
        failed = True
    else:
        print(f"PASS flops: {len(flops)}, limit {args.max_flops}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
