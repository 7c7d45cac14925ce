#!/usr/bin/env python3
"""GDS layers of a metal-only revision against its base: each layer's digest
in both, by cell and placement as the base record takes it, with the layer's
name from the kit's layer properties. Fails where a layer outside the metal
and via stack differs, or where no layer differs at all."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from base_record import METAL_STACK, layer_rows  # noqa: E402


def layer_names(lyp):
    names = {}
    text = open(lyp).read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>([^<]*)</name>", block)
        source = re.search(r"<source>(\d+)/(\d+)", block)
        if name and source:
            names.setdefault(f"{source.group(1)}/{source.group(2)}", name.group(1))
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="GDS of the base revision")
    parser.add_argument("revision", help="GDS of the metal-only revision")
    parser.add_argument("--lyp", required=True, help="the kit's layer properties, for names")
    parser.add_argument("--out", required=True, help="the list of layers that differ")
    args = parser.parse_args()

    names = layer_names(args.lyp)
    base = {row.split("\t")[0]: row.split("\t")[1:] for row in layer_rows(args.base, skip=set())}
    revision = {row.split("\t")[0]: row.split("\t")[1:] for row in layer_rows(args.revision, skip=set())}
    changed = []
    failed = False
    for layer in sorted(set(base) | set(revision), key=lambda text: tuple(int(x) for x in text.split("/"))):
        name = names.get(layer, "unnamed")
        before = base.get(layer, ["0", "absent"])
        after = revision.get(layer, ["0", "absent"])
        same = before[1] == after[1]
        print(f"{layer:8} {name:20} {'same' if same else 'differs'}  shapes {before[0]} -> {after[0]}")
        if not same:
            changed.append(f"{layer}\t{name}\t{before[0]}\t{after[0]}")
            if int(layer.split("/")[0]) not in METAL_STACK:
                print(f"FAIL {layer} ({name}) is outside the metal and via stack and differs")
                failed = True
    if not changed:
        print("FAIL no layer differs, so the revision is not a change of the base")
        failed = True
    with open(args.out, "w") as handle:
        handle.write(f"# written by scripts/mask_layers.py: layers of {args.revision} that differ from {args.base}\n")
        handle.write("layer\tname\tshapes_before\tshapes_after\n")
        handle.write("".join(line + "\n" for line in changed))
    if failed:
        return 1
    print(f"PASS {len(changed)} layers differ, all in the metal and via stack: "
          + ", ".join(line.split("\t")[1] for line in changed))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, ImportError) as error:
        print(f"FAIL mask layers: {error}")
        sys.exit(1)
