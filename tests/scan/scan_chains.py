#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow"))
from scan_order import OrderError, read_order  # noqa: E402

PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
STITCH = re.compile(r"^scan: chain (\d+) of (\d+) flops$")
# spare flops of the pool that the layout adds before fill: an unused one
# (its output open) is on no chain, a used one is spliced into a chain
SPARE = re.compile(r"^spare_\d+_")


def net_name(text):
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    """Instances as (cell, name, {pin: net}, start, end) with their offsets."""
    with open(path) as handle:
        text = handle.read()
    instances = []
    start = 0
    for match in re.finditer(r";", text):
        statement = text[start:match.start()]
        begin = start
        start = match.end()
        found = INSTANCE.match(statement)
        if not found or found.group(1) in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        pins = {pin: net_name(net) for pin, net in PIN.findall(found.group(3))}
        instances.append((found.group(1), net_name(found.group(2)), pins, begin, start))
    if not instances:
        sys.exit(f"scan: no instances read from {path}")
    return text, instances


def is_buffer(cell):
    return re.match(r"sg13g2_(buf|dlygate\w*|dlyb)_?\d*$", cell) is not None


def is_inverter(cell):
    return re.match(r"sg13g2_inv_\d+$", cell) is not None


def trace(instances, chains):
    flops = {name: pins for cell, name, pins, _, _ in instances if "SCD" in pins}
    loads = {}
    for cell, name, pins, _, _ in instances:
        for pin, net in pins.items():
            if pin == "SCD" or (pin == "A" and (is_buffer(cell) or is_inverter(cell))):
                loads.setdefault(net, []).append((cell, name, pin, pins))

    # next scan input reached from a net through buffers and inverters
    def follow(net, inverted, seen):
        reached = []
        if re.fullmatch(r"scan_out\[\d+\]", net):
            reached.append(("port", net, inverted))
        for cell, name, pin, pins in loads.get(net, []):
            if pin == "SCD":
                reached.append(("flop", name, inverted))
            elif name not in seen:
                seen.add(name)
                output = pins.get("X", pins.get("Y"))
                if output:
                    reached += follow(output, inverted ^ is_inverter(cell), seen)
        return reached

    errors = []
    orders = []
    inversions = []
    polarity = {}
    visited = set()
    for chain in range(chains):
        net = f"scan_in[{chain}]"
        inverted = False
        order = []
        while True:
            reached = follow(net, inverted, set())
            if len(reached) != 1:
                names = ", ".join(item[1] for item in reached[:4])
                errors.append(f"chain {chain}: after {len(order)} flops the chain reaches "
                              f"{len(reached)} scan inputs ({names})")
                break
            kind, name, inverted = reached[0]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    errors.append(f"chain {chain}: ends at {name}")
                break
            if name in visited:
                errors.append(f"chain {chain}: {name} is reached twice")
                break
            visited.add(name)
            order.append(name)
            polarity[name] = int(inverted)
            net = flops[name].get("Q")
            if net is None:
                errors.append(f"chain {chain}: {name} has no Q")
                break
        orders.append(order)
        inversions.append(int(inverted))
    spares = {name for name in flops if SPARE.match(name) and not flops[name].get("Q")}
    for name in sorted(spares & visited):
        errors.append(f"spare flop {name} is on a chain")
    left = len(flops) - len(spares) - len(visited - spares)
    if left:
        errors.append(f"{left} of {len(flops) - len(spares)} scan flops are on no chain")
    return orders, inversions, polarity, len(flops) - len(spares), len(spares), errors


def clock_sources(instances, names):
    """Clock port behind each flop, through buffers, inverters and clock gates."""
    drivers = {}
    for cell, name, pins, _, _ in instances:
        for pin in ("X", "Y", "GCLK"):
            if pin in pins:
                drivers[pins[pin]] = pins
    flops = {name: pins for _, name, pins, _, _ in instances if name in names}
    sources = {}
    for name in names:
        net = flops[name].get("CLK")
        seen = set()
        while net in drivers and net not in seen:
            seen.add(net)
            pins = drivers[net]
            net = pins.get("A", pins.get("CLK"))
        sources[name] = net
    return sources


def compare(orders, chains, sources, path):
    """Differences between the traced chains and an order file, position by position."""
    errors = []
    if len(chains) != len(orders):
        errors.append(f"{path} has {len(chains)} chains, the netlist {len(orders)}")
    for chain, order in zip(chains, orders):
        index = chain.index
        ports = (f"scan_in[{index}]", f"scan_out[{index}]")
        if (chain.scan_in, chain.scan_out) != ports:
            errors.append(f"chain {index}: the order gives ports {chain.scan_in} and {chain.scan_out}, "
                          f"traced from {ports[0]} to {ports[1]}")
        if len(chain.flops) != len(order):
            errors.append(f"chain {index}: the order lists {len(chain.flops)} flops, {len(order)} traced")
        wrong = [(position, traced, listed) for position, (traced, listed)
                 in enumerate(zip(order, chain.flops)) if traced != listed]
        for position, traced, listed in wrong[:8]:
            errors.append(f"chain {index} position {position}: {traced} in the netlist, {listed} in the order")
        if len(wrong) > 8:
            errors.append(f"chain {index}: {len(wrong)} positions differ in all")
        clocked = [(position, name, sources.get(name)) for position, name in enumerate(chain.flops)
                   if name in sources and sources[name] != chain.clock]
        for position, name, source in clocked[:8]:
            errors.append(f"chain {index} position {position}: {name} is clocked from {source}, not {chain.clock}")
        if len(clocked) > 8:
            errors.append(f"chain {index}: {len(clocked)} flops on another clock in all")
    return errors


def reference(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return f"\\{name} "


def quoted(name):
    return '"' + name.replace("\\", "\\\\").replace('"', '\\"') + '"'


def write_include(path, chains, inversions, polarity, source):
    """Chain lengths, flop names and the state of every flop by its name, for the testbench."""
    lines = [f"// written by tests/scan/scan_chains.py from {source}",
             f"localparam int ORDER_CHAINS = {len(chains)};",
             f"localparam int ORDER_LENGTH [ORDER_CHAINS] = '{{{', '.join(str(len(c.flops)) for c in chains)}}};",
             f"localparam bit ORDER_INVERTED [ORDER_CHAINS] = '{{{', '.join(str(i) for i in inversions)}}};",
             f"localparam int ORDER_LONGEST = {max(len(c.flops) for c in chains)};",
             "string flop_name [ORDER_CHAINS][ORDER_LONGEST];",
             "bit flop_inverted [ORDER_CHAINS][ORDER_LONGEST];",
             "logic flop_state [ORDER_CHAINS][ORDER_LONGEST];",
             "",
             "function automatic void name_flops();"]
    for chain in chains:
        for position, name in enumerate(chain.flops):
            lines.append(f"  flop_name[{chain.index}][{position}] = {quoted(name)};")
            if polarity[name]:
                lines.append(f"  flop_inverted[{chain.index}][{position}] = 1'b1;")
    lines += ["endfunction", "", "function automatic void read_flops();"]
    for chain in chains:
        for position, name in enumerate(chain.flops):
            lines.append(f"  flop_state[{chain.index}][{position}] = dut.{reference(name)}.Q;")
    lines.append("endfunction")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def stitch_report(path, chains):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            found = STITCH.match(line.strip())
            if found:
                lengths[int(found.group(1))] = int(found.group(2))
    if sorted(lengths) != list(range(chains)):
        sys.exit(f"scan: {path} gives lengths for chains {sorted(lengths)}")
    return [lengths[chain] for chain in range(chains)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--report", help="placement log with the stitched lengths")
    parser.add_argument("--order", help="chain order of the stitching step, compared position by position")
    parser.add_argument("--include", help="testbench include written from the order file")
    args = parser.parse_args()
    if args.include and not args.order:
        parser.error("--include needs --order")

    _, instances = read_netlist(args.netlist)
    orders, inversions, polarity, total, spares, errors = trace(instances, args.chains)
    lengths = [len(order) for order in orders]
    complete = not errors
    if args.report:
        stitched = stitch_report(args.report, args.chains)
        for chain, (traced, expected) in enumerate(zip(lengths, stitched)):
            if traced != expected:
                errors.append(f"chain {chain}: {traced} flops traced, {expected} stitched")

    for chain, length in enumerate(lengths):
        print(f"chain {chain}: {length} flops{', inverted' if inversions[chain] else ''}")
    print(f"{sum(lengths)} of {total} scan flops on {args.chains} chains")
    if spares:
        print(f"{spares} spare flops on no chain")
    for error in errors:
        print(f"scan trace error: {error}")

    if args.order:
        try:
            chains = read_order(args.order)
        except OrderError as error:
            print(f"scan order error: {error}")
            return 1
        listed = {name for chain in chains for name in chain.flops}
        sources = clock_sources(instances, listed & set(polarity))
        mismatches = compare(orders, chains, sources, args.order)
        missing = sorted(listed - set(polarity))
        if missing:
            mismatches.append(f"{len(missing)} flops of the order are on no traced chain, such as {missing[0]}")
        for error in mismatches:
            print(f"scan order error: {error}")
        if not mismatches:
            print(f"order of {args.order} matches the netlist at all {len(listed)} positions")
        errors += mismatches

        # the include follows the order file, so that a wrong order shows in the simulation too
        if args.include and complete and not missing and len(chains) == args.chains:
            write_include(args.include, chains, inversions, polarity, args.order)
        elif args.include:
            print(f"scan order error: {args.include} not written, the netlist's chains do not trace")
            errors.append("no include")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
