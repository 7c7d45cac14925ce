#!/usr/bin/env python3
"""Turn output ports of a netlist into plain wires, for a comparison that leaves them out."""

import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    text = open(source).read()
    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(rf"\1wire\2 {port};", text, count=1)
        if count != 1:
            sys.exit(f"drop_ports: no output {port} in {source}")
        header = re.compile(r"(module\s+\w+\s*\()([^;]*?)(\)\s*;)", re.S)
        match = header.search(text)
        names = [name.strip() for name in match.group(2).split(",")]
        if port not in names:
            sys.exit(f"drop_ports: {port} is not in the port list of {source}")
        names.remove(port)
        text = text[:match.start(2)] + ", ".join(names) + text[match.end(2):]
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
