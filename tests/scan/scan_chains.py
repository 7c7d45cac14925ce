#!/usr/bin/env python3
import argparse
import re
import sys

PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
STITCH = re.compile(r"^scan: chain (\d+) of (\d+) flops$")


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
            net = flops[name].get("Q")
            if net is None:
                errors.append(f"chain {chain}: {name} has no Q")
                break
        orders.append(order)
        inversions.append(int(inverted))
    left = len(flops) - len(visited)
    if left:
        errors.append(f"{left} of {len(flops)} scan flops are on no chain")
    return orders, inversions, len(flops), errors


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
    parser.add_argument("--plusargs", help="file for the testbench's chain lengths")
    args = parser.parse_args()

    _, instances = read_netlist(args.netlist)
    orders, inversions, total, errors = trace(instances, args.chains)
    lengths = [len(order) for order in orders]
    if args.report:
        stitched = stitch_report(args.report, args.chains)
        for chain, (traced, expected) in enumerate(zip(lengths, stitched)):
            if traced != expected:
                errors.append(f"chain {chain}: {traced} flops traced, {expected} stitched")

    for chain, length in enumerate(lengths):
        print(f"chain {chain}: {length} flops{', inverted' if inversions[chain] else ''}")
    print(f"{sum(lengths)} of {total} scan flops on {args.chains} chains")
    for error in errors:
        print(f"scan trace error: {error}")

    if args.plusargs and not errors:
        with open(args.plusargs, "w") as handle:
            for chain, length in enumerate(lengths):
                handle.write(f"+chain_length_{chain}={length}\n")
                handle.write(f"+chain_inverted_{chain}={inversions[chain]}\n")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
