#!/usr/bin/env python3
"""Find the nets of a routed netlist that carry the late change's group
difference, floor((frame_position - 4 hs_off) / 4), bit by bit.

Every combinational cell whose inputs all come from the frame_position and
hs_off registers of the symbol unit is evaluated from the Liberty functions
over all 2**15 register values, and each bit of the difference is matched
against every net of that cone, as it is or inverted.
"""

import argparse
import re
import sys

UNIT = "u_front.u_symbol"
SOURCES = [f"frame_position[{bit}]" for bit in range(10)] + [f"hs_off[{bit}]" for bit in range(5)]
GROUP_BITS = 9
LOWEST = 2

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
CONSTANT = re.compile(r"1'b([01])")


def fail(text):
    sys.exit(f"eco_taps: {text}")


# liberty

BRACE = re.compile(r"[{}]")


def groups(text, keyword):
    """Each group of one kind (cell, pin) in Liberty text, as its name and body."""
    for match in re.finditer(rf"\b{keyword}\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{{", text):
        depth = 1
        position = match.end()
        while depth:
            brace = BRACE.search(text, position)
            if brace is None:
                fail(f"{keyword} {match.group(1)} is not closed in the Liberty file")
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        yield match.group(1), text[match.end():position - 1]


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
        text = text.replace("\\\n", " ")
        for name, body in groups(text, "cell"):
            sequential = re.search(r"\b(ff|latch|statetable)\s*\(", body) is not None
            inputs, outputs = [], {}
            for pin, pin_body in groups(body, "pin"):
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction is None:
                    continue
                if direction.group(1) == "input":
                    inputs.append(pin)
                elif direction.group(1) == "output" and function:
                    outputs[pin] = function.group(1)
            cells[name] = (sequential, inputs, outputs)
    if not cells:
        fail("no cells in the Liberty files")
    return cells


class Function:
    """A Liberty function, evaluated on integers that hold one bit per input pattern."""

    TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&|+^])")

    def __init__(self, text):
        self.text = text
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if match is None:
                raise ValueError(f"cannot read '{text}' at '{text[position:]}'")
            self.tokens.append(match.group(1))
            position = match.end()
            while position < len(text) and text[position].isspace():
                position += 1
        self.position = 0
        self.tree = self.disjunction()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot read '{self.text}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def disjunction(self):
        node = self.conjunction()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.conjunction())
        return node

    def conjunction(self):
        node = self.exclusive()
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
            elif token is None or token in ("+", "|", ")", "^", "'"):
                return node
            node = ("and", node, self.exclusive())

    def exclusive(self):
        node = self.negation()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.negation())
        return node

    def negation(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.negation())
        node = self.primary()
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def primary(self):
        token = self.take()
        if token == "(":
            node = self.disjunction()
            if self.take() != ")":
                raise ValueError(f"unbalanced '{self.text}'")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"cannot read '{self.text}'")
        return ("pin", token)

    def pins(self, node=None):
        node = self.tree if node is None else node
        if node[0] == "pin":
            return {node[1]}
        if node[0] == "const":
            return set()
        return set().union(*(self.pins(child) for child in node[1:]))

    def evaluate(self, values, mask, node=None):
        node = self.tree if node is None else node
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return mask if node[1] else 0
        if kind == "not":
            return ~self.evaluate(values, mask, node[1]) & mask
        left = self.evaluate(values, mask, node[1])
        right = self.evaluate(values, mask, node[2])
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right


def pack(bits):
    """One integer holding a bit per pattern, pattern 0 in the lowest bit."""
    return int("".join("1" if bit else "0" for bit in bits)[::-1] or "0", 2)


# netlist

def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    module = re.search(r"^\s*module\s+(\w+)", text, re.M)
    if module is None:
        fail(f"no module in {path}")
    instances = []
    for master, name, body in INSTANCE.findall(text[module.end():]):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            if master == "assign":
                fail(f"{path} has assign statements, which this script does not follow")
            continue
        pins = {}
        for pin, net in PIN.findall(body + ","):
            if net:
                pins[pin] = net_name(net)
        instances.append((net_name(name), master, pins))
    if not instances:
        fail(f"no cell instances in {path}")
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    instances = read_netlist(args.netlist)

    # drivers and loads
    drivers = {}
    loads = {}
    for index, (name, master, pins) in enumerate(instances):
        if master not in library:
            continue
        sequential, inputs, outputs = library[master]
        for pin, net in pins.items():
            if net.startswith("{") and not sequential:
                fail(f"{name}/{pin} is connected to a concatenation, which this script does not follow")
            if pin in outputs:
                drivers[net] = (index, pin)
            elif pin in inputs:
                loads.setdefault(net, []).append(index)

    # each register bit over every pattern: bit i of the pattern index is source i
    count = 1 << len(SOURCES)
    mask = (1 << count) - 1
    patterns = range(count)
    values = {}
    for position, source in enumerate(SOURCES):
        net = f"{UNIT}.{source}"
        if net not in drivers:
            fail(f"no cell drives {net}")
        index, _ = drivers[net]
        name, master, _ = instances[index]
        if not library[master][0]:
            fail(f"{net} is driven by {name} ({master}), which is not a register")
        values[net] = pack(pattern >> position & 1 for pattern in patterns)

    # the cone: every combinational cell whose inputs are all known
    functions = {}
    for index, (name, master, pins) in enumerate(instances):
        if master not in library or library[master][0]:
            continue
        for pin, text in library[master][2].items():
            if pin not in pins:
                continue
            try:
                functions[(index, pin)] = Function(text)
            except ValueError as error:
                fail(f"{master}/{pin}: {error}")
    constant_nets = set()
    for net, (index, pin) in drivers.items():
        if (index, pin) in functions and not functions[(index, pin)].pins():
            values[net] = functions[(index, pin)].evaluate({}, mask)
            constant_nets.add(net)
    pending = list(values)
    cone = 0
    while pending:
        net = pending.pop()
        for index in loads.get(net, []):
            name, master, pins = instances[index]
            _, inputs, outputs = library[master]
            if library[master][0] or any(pin in pins and pins[pin] in values for pin in outputs):
                continue
            known = {}
            for pin in inputs:
                connected = pins.get(pin)
                constant = CONSTANT.fullmatch(connected or "")
                if constant:
                    known[pin] = mask if constant.group(1) == "1" else 0
                elif connected in values:
                    known[pin] = values[connected]
            for pin in outputs:
                if pin not in pins or (index, pin) not in functions:
                    continue
                function = functions[(index, pin)]
                if function.pins() <= set(known):
                    values[pins[pin]] = function.evaluate(known, mask)
                    pending.append(pins[pin])
                    cone += 1

    # group bits: bits 2 and up of fp - 4 hs_off
    difference = [(pattern & 1023) - 4 * (pattern >> 10) for pattern in patterns]
    targets = [pack(value >> (bit + LOWEST) & 1 for value in difference) for bit in range(GROUP_BITS)]

    taps = []
    missing = []
    for bit, target in enumerate(targets):
        found = []
        for net, value in values.items():
            if net in constant_nets:
                continue
            if value == target:
                found.append((0, len(loads.get(net, [])), net, "true"))
            elif value == ~target & mask:
                found.append((1, len(loads.get(net, [])), net, "inverted"))
        if not found:
            missing.append(bit)
            print(f"group[{bit}]: no net")
            continue
        # a true net before an inverted one, then the one with the fewest loads
        found.sort()
        _, fanout, net, polarity = found[0]
        taps.append((bit, net, polarity))
        print(f"group[{bit}]: {net} ({polarity}, {fanout} loads), {len(found)} candidate nets")
    print(f"eco_taps: {cone} cone nets from {len(SOURCES)} registers")
    if missing:
        fail(", ".join(f"group[{bit}]" for bit in missing)
             + f" (bits {', '.join(str(bit + LOWEST) for bit in missing)} of frame_position - 4 hs_off)"
             " are carried by no net of the netlist")

    with open(args.out, "w") as out:
        out.write(f"# written by flow/eco_taps.py from {args.netlist}\n")
        for bit, net, polarity in taps:
            out.write(f"{{group[{bit}]}} {{{net}}} {polarity}\n")


if __name__ == "__main__":
    main()
