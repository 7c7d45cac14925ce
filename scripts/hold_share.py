#!/usr/bin/env python3
"""Hold share of each register group of edch_sic over a simulation run.

A group is one RTL variable, all its bits and elements, named after the
netlist's flops. At each rising edge of the root clock the probe compares the
value held before the edge with that of the edge before, so a gated group
counts as holding while its gate is off. Edges count only once the domain's
synchronized reset has been released at both of them.
"""

import argparse
import json
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
COMPONENT = re.compile(r"^([A-Za-z_][\w$]*)((?:\[\d+\])*)$")
MARK = "HOLD_SHARE"
PROBE_MODULE = "edch_sic_hold_probe"


def fail(text):
    sys.exit(f"hold_share: {text}")


def split_name(name):
    """Hierarchy components of a flat name; dots inside brackets stay."""
    parts, depth, start = [], 0, 0
    for i, ch in enumerate(name):
        if ch == "[":
            depth += 1
        elif ch == "]":
            depth -= 1
        elif ch == "." and depth == 0:
            parts.append(name[start:i])
            start = i + 1
    parts.append(name[start:])
    return parts


def read_netlist(path, suffix, clock_pin, gate_cell, gate_in, gate_out, clock_ports):
    """Flops of the netlist: {bit name: (group, clock port, gate instances from the flop on)}."""
    try:
        text = open(path, errors="replace").read()
    except OSError as err:
        fail(f"cannot read the netlist: {err}")
    if "endmodule" not in text:
        fail(f"{path} is not a whole netlist")
    flops, drivers = {}, {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        name = name.lstrip("\\")
        pins = {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(body)}
        if cell == gate_cell:
            if gate_out not in pins or gate_in not in pins:
                fail(f"gate cell {name} lacks pin {gate_out} or {gate_in}")
            drivers[pins[gate_out]] = (name, pins[gate_in])
        match = suffix.search(name)
        if match:
            if clock_pin not in pins:
                fail(f"flop {name} has no pin {clock_pin}")
            flops[name[:match.start()]] = pins[clock_pin]
    if not flops:
        fail(f"no instance of {path} matches the register suffix {suffix.pattern}")

    def trace(net):
        gates = []
        while net not in clock_ports:
            if net not in drivers or len(gates) > len(drivers):
                return None, gates
            cell, net = drivers[net]
            gates.append(".".join(split_name(cell)[:-1]))
        return net, gates

    result, untraced, bad = {}, [], []
    for bit, net in flops.items():
        parts = split_name(bit)
        match = COMPONENT.match(parts[-1])
        if not match or any(not p for p in parts):
            bad.append(bit)
            continue
        group = ".".join(parts[:-1] + [match.group(1)])
        root, gates = trace(net)
        if root is None:
            untraced.append(f"{bit} (clock net {net})")
            continue
        result[bit] = (group, root, tuple(gates))
    if bad:
        fail(f"{len(bad)} flop names do not end in an RTL name with indices, such as " + ", ".join(bad[:5]))
    if untraced:
        fail(f"{len(untraced)} flops have a clock that reaches no clock port through gate cells, such as "
             + ", ".join(untraced[:5]))
    return result


def groups_of(flops):
    """{group: {'bits': [...], 'clock': port, 'gate': text, 'chain': gates or None}}.

    A group has one clock. Its gate is the nearest gate instance of its flops
    (a list when they differ); its chain, the gates from the flops to the clock
    port, is given only when all its flops share it (() when ungated).
    """
    groups = {}
    for bit, (group, clock, chain) in sorted(flops.items()):
        entry = groups.setdefault(group, {"bits": [], "clocks": set(), "chains": set()})
        entry["bits"].append(bit)
        entry["clocks"].add(clock)
        entry["chains"].add(chain)
    mixed = [g for g, e in groups.items() if len(e["clocks"]) > 1]
    if mixed:
        fail("groups on more than one clock: " + ", ".join(mixed))
    for entry in groups.values():
        entry["clock"] = entry["clocks"].pop()
        entry["gate"] = ",".join(sorted({chain[0] for chain in entry["chains"] if chain}))
        entry["chain"] = next(iter(entry["chains"])) if len(entry["chains"]) == 1 else None
    return groups


def chain_name(chain):
    return ">".join(chain)


def unit_of(group, split_units):
    parts = split_name(group)
    if len(parts) == 1:
        return "(top)"
    for unit in sorted(split_units, key=len, reverse=True):
        if group.startswith(unit + "."):
            return unit
    return parts[0]


def domains(values):
    found = {}
    for value in values:
        clock, sep, reset = value.partition(":")
        if not sep or not clock or not reset:
            fail(f"--domain {value}: expected CLOCK_PORT:RESET_SIGNAL")
        found[clock] = reset
    if not found:
        fail("no --domain given")
    return found


def common_netlist(args):
    if not args.register_suffix:
        fail("no register suffix given")
    try:
        suffix = re.compile(args.register_suffix)
    except re.error as err:
        fail(f"register suffix {args.register_suffix}: {err}")
    clock_map = domains(args.domain)
    flops = read_netlist(args.netlist, suffix, args.clock_pin, args.gate_cell, args.gate_input,
                         args.gate_output, set(clock_map))
    return flops, groups_of(flops), clock_map


def probe(args):
    flops, groups, clock_map = common_netlist(args)
    excluded = set()
    if args.exclude:
        for line in open(args.exclude):
            if line.strip():
                excluded.add(line.split()[0])
    scope = args.scope
    lines = [
        f"// {MARK} probe, generated by scripts/hold_share.py from {args.netlist}; not to be edited.",
        "// Samples each register group before every rising edge of its root clock and counts",
        "// the edges at which the group differs from the sample of the edge before; for each",
        "// clock gate, the edges that pass it (its enable taken before the edge).",
        f"module {PROBE_MODULE};",
    ]
    bitmap, order = {}, []
    for clock in sorted(clock_map):
        members = [g for g in sorted(groups) if groups[g]["clock"] == clock and g not in excluded]
        if not members:
            continue
        tag = re.sub(r"\W", "_", clock)
        reset = f"{scope}.{clock_map[clock]}"
        lines += [
            "",
            f"  // domain {clock}, reset {reset}",
            f"  int unsigned {tag}_all = 0;",
            f"  int unsigned {tag}_edges = 0;",
            f"  bit {tag}_live = 1'b0;",
            f"  int unsigned {tag}_changed [{len(members)}];",
            f"  longint unsigned {tag}_toggles [{len(members)}];",
        ]
        for i, group in enumerate(members):
            width = len(groups[group]["bits"])
            lines.append(f"  logic [{width - 1}:0] {tag}_prev_{i}, {tag}_now_{i};")
        chains = sorted({groups[g]["chain"] for g in members if groups[g]["chain"]})
        for j, chain in enumerate(chains):
            lines.append(f"  bit {tag}_on_{j} = 1'b0;  // {chain_name(chain)}")
            lines.append(f"  int unsigned {tag}_clocked_{j} = 0;")
        lines += [
            f"  initial for (int i = 0; i < {len(members)}; i++) begin",
            f"    {tag}_changed[i] = 0;",
            f"    {tag}_toggles[i] = 0;",
            "  end",
            "",
            f"  always @(posedge {scope}.{clock}) begin",
            "    bit count;",
            f"    count = {tag}_live && {reset};",
        ]
        for i, group in enumerate(members):
            bits = groups[group]["bits"]
            lines.append(f"    {tag}_now_{i} = {{")
            for k, bit in enumerate(bits):
                bitmap[len(lines) + 1] = (group, bit)
                lines.append(f"      {scope}.{bit}" + ("," if k < len(bits) - 1 else ""))
            lines += [
                "    };",
                f"    if (count && {tag}_now_{i} != {tag}_prev_{i}) {tag}_changed[{i}]++;",
                f"    if (count) {tag}_toggles[{i}] += $countones({tag}_now_{i} ^ {tag}_prev_{i});",
                f"    {tag}_prev_{i} = {tag}_now_{i};",
            ]
        for j, chain in enumerate(chains):
            enable = " && ".join(f"{scope}.{gate}.{args.gate_enable}" for gate in chain)
            lines += [
                f"    if (count && {tag}_on_{j}) {tag}_clocked_{j}++;",
                f"    {tag}_on_{j} = {enable};",
            ]
        lines += [
            f"    {tag}_all++;",
            f"    if (count) {tag}_edges++;",
            f"    {tag}_live = {reset};",
            "  end",
            "",
            "  final begin",
            f'    $display("{MARK}_DOMAIN {clock} %0d %0d", {tag}_all, {tag}_edges);',
        ]
        for j, chain in enumerate(chains):
            lines.append(f'    $display("{MARK}_GATE {clock} {chain_name(chain)} %0d", {tag}_clocked_{j});')
        for i, group in enumerate(members):
            width = len(groups[group]["bits"])
            lines.append(f'    $display("{MARK} {clock} {group} {width} %0d %0d %0d", {tag}_edges, '
                         f"{tag}_changed[{i}], {tag}_toggles[{i}]);")
        lines.append("  end")
        order += members
    lines += ["", "endmodule", "", f"bind {args.bind} {PROBE_MODULE} u_hold_probe ();", ""]
    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    with open(args.map, "w") as out:
        json.dump({"probe": args.out, "lines": {str(k): list(v) for k, v in bitmap.items()},
                   "excluded": sorted(excluded)}, out, indent=1)
    print(f"probe: {len(order)} groups, {sum(len(groups[g]['bits']) for g in order)} flops, "
          f"{len(excluded)} groups left out; written to {args.out}")


ERROR = re.compile(r"^%Error[^:]*:\s*(\S+?):(\d+):(?:\d+:)?\s*(.*)$")
EXITING = re.compile(r"^%Error: Exiting due to \d+ error")


def unresolved(args):
    """Flops behind the errors of a compile of the probe; fails on any other error."""
    info = json.load(open(args.map))
    lines = {int(k): v for k, v in info["lines"].items()}
    probe_name = info["probe"].split("/")[-1]
    found, other = {}, []
    errors = 0
    for text in open(args.log, errors="replace"):
        if not text.startswith("%Error") or EXITING.match(text):
            continue
        errors += 1
        match = ERROR.match(text.rstrip())
        if match and match.group(1).endswith(probe_name) and int(match.group(2)) in lines:
            group, bit = lines[int(match.group(2))]
            found.setdefault(group, []).append((bit, match.group(3)))
        else:
            other.append(text.rstrip())
    if errors == 0:
        fail(f"{args.log} shows no error; nothing to attribute")
    if other:
        fail(f"{len(other)} errors of {args.log} are not on a flop reference of the probe, such as:\n  "
             + "\n  ".join(other[:5]))
    with open(args.out, "w") as out:
        for group in sorted(found):
            for bit, why in found[group]:
                out.write(f"{group}\t{bit}\t{why}\n")
    for group in sorted(found):
        print(f"cannot be referenced: {group}: " + ", ".join(bit for bit, _ in found[group]))
    print(f"{sum(len(v) for v in found.values())} flops in {len(found)} groups cannot be referenced; "
          f"written to {args.out}")


def read_results(path, require_line, reject_prefix):
    try:
        text = open(path, errors="replace").read()
    except OSError as err:
        fail(f"cannot read the results: {err}")
    results, clocks, gates, problems = {}, {}, {}, []
    passed = False
    for number, line in enumerate(text.split("\n"), 1):
        if require_line and line.strip() == require_line:
            passed = True
        if reject_prefix and line.startswith(reject_prefix):
            problems.append(f"line {number}: the run failed: {line.strip()}")
        if not line.startswith(MARK):
            continue
        fields = line.split()
        if fields and fields[0] == MARK + "_GATE":
            if len(fields) != 4 or not fields[3].isdigit() or fields[2] in gates:
                problems.append(f"line {number} cannot be parsed: {line!r}")
            else:
                gates[fields[2]] = (fields[1], int(fields[3]))
            continue
        if fields and fields[0] == MARK + "_DOMAIN":
            if len(fields) != 4 or not all(f.isdigit() for f in fields[2:]) or fields[1] in clocks:
                problems.append(f"line {number} cannot be parsed: {line!r}")
            else:
                clocks[fields[1]] = (int(fields[2]), int(fields[3]))
            continue
        if len(fields) != 7 or fields[0] != MARK or not all(f.isdigit() for f in fields[3:]):
            problems.append(f"line {number} cannot be parsed: {line!r}")
            continue
        clock, group = fields[1], fields[2]
        flops, edges, changed, toggles = (int(f) for f in fields[3:])
        if group in results:
            problems.append(f"line {number}: group {group} given twice")
            continue
        results[group] = {"clock": clock, "flops": flops, "edges": edges, "changed": changed,
                          "toggles": toggles}
    if require_line and not passed:
        problems.append(f"no line '{require_line}': the run did not pass or was cut short")
    if not text.endswith("\n"):
        problems.append("the results end inside a line: the file is cut short")
    return results, clocks, gates, problems


def table(args):
    flops, groups, clock_map = common_netlist(args)
    results, clocks, gates, problems = read_results(args.results, args.require_line, args.reject_prefix)
    unreferenced = {}
    if args.unresolved:
        for line in open(args.unresolved):
            fields = line.rstrip("\n").split("\t")
            if len(fields) >= 2:
                unreferenced.setdefault(fields[0], []).append(fields[1])
    rows, missing = [], []
    for group in sorted(groups):
        entry = groups[group]
        result = results.get(group)
        if result is None:
            missing.append(group)
            continue
        width = len(entry["bits"])
        gate = entry["gate"]
        if result["clock"] != entry["clock"]:
            problems.append(f"{group}: sampled on {result['clock']}, clocked by {entry['clock']} in the netlist")
        if result["flops"] != width:
            problems.append(f"{group}: {result['flops']} bits sampled, {width} flops in the netlist")
        if entry["clock"] not in clocks:
            problems.append(f"{group}: no edge count of its clock {entry['clock']} in the results")
        elif clocks[entry["clock"]][1] != result["edges"]:
            problems.append(f"{group}: {result['edges']} edges, its clock {entry['clock']} "
                            f"{clocks[entry['clock']][1]}")
        if result["edges"] == 0:
            problems.append(f"{group}: no counted edges of {entry['clock']}")
            continue
        if result["changed"] > result["edges"] or result["toggles"] > result["edges"] * width:
            problems.append(f"{group}: more changes than edges")
        share = 1.0 - result["changed"] / result["edges"]
        clocked = None
        if entry["chain"] == ():
            clocked = result["edges"]
        elif entry["chain"]:
            name = chain_name(entry["chain"])
            if name not in gates or gates[name][0] != entry["clock"]:
                problems.append(f"{group}: no count of the edges that pass its gate {name} on {entry['clock']}")
            else:
                clocked = gates[name][1]
                if result["changed"] > clocked or clocked > result["edges"]:
                    problems.append(f"{group}: {result['changed']} changes, {clocked} edges through its gate "
                                    f"{name}, {result['edges']} edges")
        clocked_share = 1.0 - result["changed"] / clocked if clocked else None
        rows.append({"group": group, "unit": unit_of(group, args.split_unit), "flops": width,
                     "clock": entry["clock"], "edges": result["edges"], "changed": result["changed"],
                     "share": share, "gate": gate, "toggles": result["toggles"], "clocked": clocked,
                     "clocked_share": clocked_share})
    extra = sorted(set(results) - set(groups))
    if extra:
        problems.append(f"{len(extra)} groups of the results are not in the netlist, such as " + ", ".join(extra[:5]))
    for group in missing:
        bits = unreferenced.get(group)
        why = f" (cannot be referenced: {', '.join(bits)})" if bits else ""
        problems.append(f"group {group} ({len(groups[group]['bits'])} flops) is missing from the results{why}")

    header = ["group", "unit", "flops", "clock", "edges", "edges_changed", "hold_share", "gate", "bit_toggles",
              "clocked_edges", "clocked_hold_share"]
    out_path = args.out if not problems else args.out + ".partial"
    with open(out_path, "w") as out:
        out.write("\t".join(header) + "\n")
        for r in rows:
            clocked = "" if r["clocked"] is None else str(r["clocked"])
            clocked_share = "" if r["clocked_share"] is None else f"{r['clocked_share']:.6f}"
            out.write(f"{r['group']}\t{r['unit']}\t{r['flops']}\t{r['clock']}\t{r['edges']}\t{r['changed']}\t"
                      f"{r['share']:.6f}\t{r['gate']}\t{r['toggles']}\t{clocked}\t{clocked_share}\n")
    summary = summarize(rows, len(flops), clocks, args.top)
    if args.summary:
        with open(args.summary if not problems else args.summary + ".partial", "w") as out:
            out.write(summary)
    print(summary, end="")
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        print(f"hold_share: {len(problems)} problems; rows measured so far in {out_path}")
        sys.exit(1)
    print(f"PASS {len(rows)} groups, {len(flops)} flops, every flop of the netlist measured; written to {out_path}")


def summarize(rows, netlist_flops, clocks, top):
    text = []
    measured = sum(r["flops"] for r in rows)
    text.append(f"groups measured: {len(rows)}, flops {measured} of {netlist_flops} in the netlist")
    for clock, (seen, counted) in sorted(clocks.items()):
        text.append(f"{clock}: {seen} rising edges in the run, {counted} counted after the reset phase")
    text.append("")
    text.append("hold share per unit, flop-weighted means over all counted edges; for gated flops also over")
    text.append("the edges that pass their gate (clocked)")
    text.append(f"{'unit':<20} {'flops':>6} {'gated':>6} {'ungated hold':>12} {'gated hold':>10} "
                f"{'gated hold clocked':>18}")

    def mean(items, key="share"):
        items = [r for r in items if r[key] is not None]
        weight = sum(r["flops"] for r in items)
        return sum(r["flops"] * r[key] for r in items) / weight if weight else None

    def cell(value):
        return "-" if value is None else f"{value:.3f}"

    for unit in sorted({r["unit"] for r in rows}) + ["(all)"]:
        items = [r for r in rows if unit in ("(all)", r["unit"])]
        gated = [r for r in items if r["gate"]]
        ungated = [r for r in items if not r["gate"]]
        text.append(f"{unit:<20} {sum(r['flops'] for r in items):>6} {sum(r['flops'] for r in gated):>6} "
                    f"{cell(mean(ungated)):>12} {cell(mean(gated)):>10} {cell(mean(gated, 'clocked_share')):>18}")
    for label, chosen in (("ungated", lambda r: not r["gate"]), ("gated", lambda r: r["gate"])):
        picked = sorted((r for r in rows if chosen(r) and r["share"] > 0.5),
                        key=lambda r: (-r["flops"], -r["share"], r["group"]))
        text.append("")
        text.append(f"largest {label} groups with hold share above 0.5, by flops "
                    f"({min(top, len(picked))} of {len(picked)} shown)")
        text.append(f"{'group':<44} {'flops':>5} {'hold':>6} {'clocked':>7} {'hold clocked':>12}  gate")
        for r in picked[:top]:
            text.append(f"{r['group']:<44} {r['flops']:>5} {r['share']:>6.3f} "
                        f"{'-' if r['clocked'] is None else r['clocked']:>7} {cell(r['clocked_share']):>12}  "
                        f"{r['gate']}")
    ungated = [r for r in rows if not r["gate"]]
    held = sum(r["flops"] * (r["edges"] - r["changed"]) for r in ungated)
    total = sum(r["flops"] * r["edges"] for r in ungated)
    bit_held = sum(r["flops"] * r["edges"] - r["toggles"] for r in ungated)
    text.append("")
    text.append(f"ungated flop-cycles: {total}; held with the whole group unchanged: {held} "
                f"({held / total if total else 0:.3f}); flop-cycles without a toggle of the flop itself: "
                f"{bit_held} ({bit_held / total if total else 0:.3f})")
    return "\n".join(text) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="command", required=True)

    def netlist_options(p):
        p.add_argument("netlist", help="synthesized netlist whose flops are named after RTL registers")
        p.add_argument("--register-suffix", required=True,
                       help="regular expression of the synthesis suffix that follows a flop's RTL name")
        p.add_argument("--domain", action="append", default=[],
                       help="CLOCK_PORT:RESET_SIGNAL, a root clock port and its domain's synchronized "
                            "reset (active low) in the design's top; repeated for each clock")
        p.add_argument("--clock-pin", default="CLK", help="clock pin of the flop cells")
        p.add_argument("--gate-cell", default="sg13g2_slgcp_1", help="clock-gate cell")
        p.add_argument("--gate-input", default="CLK", help="clock input pin of the clock-gate cell")
        p.add_argument("--gate-output", default="GCLK", help="gated clock output pin of the clock-gate cell")

    p = sub.add_parser("probe", help="write the probe module")
    netlist_options(p)
    p.add_argument("--scope", required=True, help="hierarchical path of the design in the testbench")
    p.add_argument("--bind", required=True, help="testbench module the probe is bound into")
    p.add_argument("--exclude", help="file of groups (first column) to leave out")
    p.add_argument("--gate-enable", default="enable",
                   help="enable input of the RTL clock-gate module, relative to a gate instance")
    p.add_argument("--out", required=True)
    p.add_argument("--map", required=True, help="JSON of probe line to flop, for 'unresolved'")
    p.set_defaults(run=probe)

    p = sub.add_parser("unresolved", help="flops behind the errors of a compile of the probe")
    p.add_argument("log")
    p.add_argument("--map", required=True)
    p.add_argument("--out", required=True)
    p.set_defaults(run=unresolved)

    p = sub.add_parser("table", help="join the netlist's groups with the run's lines")
    netlist_options(p)
    p.add_argument("--results", required=True, help="output of the run with the probe")
    p.add_argument("--require-line", help="line that the run prints when it passes")
    p.add_argument("--reject-prefix", help="start of a line that the run prints when it fails")
    p.add_argument("--unresolved", help="output of 'unresolved', to name why a group is missing")
    p.add_argument("--split-unit", action="append", default=[],
                   help="hierarchy path counted as a unit of its own (repeated)")
    p.add_argument("--top", type=int, default=25, help="rows of each list in the summary")
    p.add_argument("--out", required=True)
    p.add_argument("--summary")
    p.set_defaults(run=table)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
