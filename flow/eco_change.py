#!/usr/bin/env python3
"""Turn the synthesized netlist of the late change's module into a Tcl list
for the ECO script: one entry per cell (name, master, pin and net pairs),
with the module's ports named as in the module and every other net local.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", re.M)
ASSIGN = re.compile(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--module", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    start = re.search(rf"^module\s+{re.escape(args.module)}\b", text, re.M)
    if start is None:
        sys.exit(f"eco_change: no module {args.module} in {args.netlist}")
    body = text[start.end():text.index("endmodule", start.end())]

    ports = {}
    for direction, msb, lsb, name in PORT.findall(body):
        if msb:
            for bit in range(int(lsb), int(msb) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    if not ports:
        sys.exit("eco_change: the module has no ports")
    if ASSIGN.search(body):
        sys.exit("eco_change: the module has assign statements, which the ECO does not carry")

    cells = []
    for master, name, pins in INSTANCE.findall(body):
        pairs = []
        for pin, net in PIN.findall(pins):
            if not net:
                continue
            if re.fullmatch(r"\d+'[bh][01]", net):
                sys.exit(f"eco_change: constant on {name}/{pin}; tie it in the module")
            pairs.append((pin, net))
        cells.append((name.lstrip("\\"), master, pairs))
    if not cells:
        sys.exit("eco_change: the module has no cells")

    driven = {net for _, _, pairs in cells for pin, net in pairs if pin in ("X", "Y", "Q")}
    for port, direction in ports.items():
        if direction == "output" and port not in driven:
            sys.exit(f"eco_change: output {port} is driven by no cell")

    with open(args.out, "w") as out:
        out.write(f"# written by flow/eco_change.py from {args.netlist}\n")
        out.write("set change_ports {\n")
        for port, direction in sorted(ports.items()):
            out.write(f"  {{{port}}} {direction}\n")
        out.write("}\n")
        out.write("set change_cells {\n")
        for name, master, pairs in cells:
            flat = " ".join(f"{pin} {{{net}}}" for pin, net in pairs)
            out.write(f"  {{{{{name}}} {master} {{{flat}}}}}\n")
        out.write("}\n")
    print(f"eco_change: {len(cells)} cells, {len(ports)} port bits")


if __name__ == "__main__":
    main()
