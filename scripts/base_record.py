#!/usr/bin/env python3
"""Record of a layout's base: every instance of the final DEF with its master,
orientation and place, fill included, and a digest of each GDS layer outside
the metal and via stack. Writes the record, or compares a layout with it and
fails on any difference."""
import argparse
import hashlib
import json
import os
import re
import sys
import time
from pathlib import Path

# GDS layer numbers of Metal1 to TopMetal2 and the vias between them in the
# kit's map; every other layer is part of the base
METAL_STACK = {8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACE = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER|UNPLACED)(?:\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+))?")


def instance_rows(def_path):
    text = Path(def_path).read_text()
    found = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not found:
        raise ValueError(f"{def_path} has no COMPONENTS section")
    rows = []
    for statement in found.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        component = COMPONENT.match(statement)
        place = PLACE.search(component.group(3)) if component else None
        if not place:
            raise ValueError(f"{def_path}: unread component {statement[:80]}")
        status, x, y, orient = place.groups()
        rows.append("\t".join([component.group(1), component.group(2), orient or "-", status, x or "-", y or "-"]))
    if len(rows) != int(found.group(1)):
        raise ValueError(f"{def_path} declares {found.group(1)} components and holds {len(rows)}")
    return sorted(rows)


def layer_rows(gds_path, skip=METAL_STACK):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(gds_path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{gds_path} has {len(tops)} top cells")

    # flattened count of each cell, from the top down
    counts = {tops[0].cell_index(): 1}
    for index in layout.each_cell_top_down():
        cell = layout.cell(index)
        for instance in cell.each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + counts.get(index, 0) * instance.size()

    rows = []
    for layer in sorted(layout.layer_indexes(), key=lambda i: (layout.get_info(i).layer, layout.get_info(i).datatype)):
        info = layout.get_info(layer)
        if info.layer in skip:
            continue
        # cells whose tree holds this layer, each with its own shapes and its
        # placements of such cells, by name
        holds = {}
        for index in layout.each_cell_bottom_up():
            cell = layout.cell(index)
            holds[index] = not cell.shapes(layer).is_empty() or any(
                holds.get(instance.cell_index, False) for instance in cell.each_inst())
        digest = hashlib.sha256()
        shapes = 0
        for index in sorted((i for i in holds if holds[i]), key=lambda i: layout.cell(i).name):
            cell = layout.cell(index)
            own = sorted(shape.to_s() for shape in cell.shapes(layer).each())
            placed = sorted(f"{layout.cell(instance.cell_index).name} {instance.cplx_trans} {instance.a} {instance.b} "
                            f"{instance.na} {instance.nb}" for instance in cell.each_inst() if holds[instance.cell_index])
            digest.update(f"cell {cell.name}\n".encode())
            for line in own + placed:
                digest.update(line.encode() + b"\n")
            shapes += len(own) * counts.get(index, 0)
        rows.append(f"{info.layer}/{info.datatype}\t{shapes}\t{digest.hexdigest()}")
    if not rows:
        raise ValueError(f"{gds_path} has no layer to digest")
    return rows


def apply_case(instances, layers, case):
    change = case["change"]
    if change["kind"] == "move_fill":
        for position, row in enumerate(instances):
            fields = row.split("\t")
            if fields[1].startswith(change["master_prefix"]) and fields[4] != "-":
                fields[4] = str(int(fields[4]) + change["by"][0])
                fields[5] = str(int(fields[5]) + change["by"][1])
                instances[position] = "\t".join(fields)
                return instances, layers
    elif change["kind"] == "layer_digest":
        for position, row in enumerate(layers):
            if row.startswith(change["layer"] + "\t"):
                fields = row.split("\t")
                fields[2] = hashlib.sha256(fields[2].encode()).hexdigest()
                layers[position] = "\t".join(fields)
                return instances, layers
    raise ValueError(f"the case change {change['kind']} found nothing to change")


def read_record(path):
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("# written by scripts/base_record.py"):
        raise ValueError(f"{path} is no record of scripts/base_record.py")
    return lines[2:]


def differences(name, recorded, built, limit=10):
    if recorded == built:
        return 0
    old, new = set(recorded), set(built)
    lost = [row for row in recorded if row not in new]
    added = [row for row in built if row not in old]
    print(f"{name}: {len(lost)} recorded rows differ or are gone, {len(added)} built rows differ or are new")
    for row in lost[:limit]:
        print(f"  recorded  {row}")
    for row in added[:limit]:
        print(f"  built     {row}")
    if not lost and not added:
        print(f"  the same rows in another order or count ({len(recorded)} recorded, {len(built)} built)")
    return 1


def base_digest(record, layers):
    """The base's name: a digest of the instance table and the layer digests as committed."""
    digest = hashlib.sha256()
    for path in (record, layers):
        digest.update(Path(path).read_bytes())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--record", required=True, help="instance table")
    parser.add_argument("--layers", required=True, help="layer digests")
    parser.add_argument("--compare", action="store_true", help="compare the layout with the record")
    parser.add_argument("--case", help="a folder with case.json, whose change is made to the record read")
    args = parser.parse_args()

    started = time.time()
    instances = instance_rows(args.def_file)
    read_at = time.time()
    layers = layer_rows(args.gds)
    done = time.time()
    print(f"{len(instances)} instances from {args.def_file} in {read_at - started:.1f} s, "
          f"{len(layers)} layers from {args.gds} in {done - read_at:.1f} s")

    if not args.compare:
        source = os.path.relpath(args.def_file)
        with open(args.record, "w") as handle:
            handle.write(f"# written by scripts/base_record.py from {source}\n")
            handle.write("instance\tmaster\torient\tstatus\tx\ty\n")
            handle.write("\n".join(instances) + "\n")
        with open(args.layers, "w") as handle:
            handle.write(f"# written by scripts/base_record.py from {os.path.relpath(args.gds)}, every layer outside "
                         "Metal1 to TopMetal2 and their vias, shapes counted flat, digest by cell\n")
            handle.write("layer\tshapes\tsha256\n")
            handle.write("\n".join(layers) + "\n")
        print(f"wrote {args.record} and {args.layers}, base {base_digest(args.record, args.layers)}")
        return 0

    recorded = read_record(args.record)
    recorded_layers = read_record(args.layers)
    if args.case:
        recorded, recorded_layers = apply_case(recorded, recorded_layers,
                                               json.loads((Path(args.case) / "case.json").read_text()))
    failed = differences("instances", recorded, instances) + differences("layers", recorded_layers, layers)
    if failed:
        print(f"FAIL base record: {args.def_file} and {args.gds} differ from {args.record} and {args.layers}")
        return 1
    print(f"PASS base record: {len(instances)} instances and {len(layers)} layers as recorded, "
          f"base {base_digest(args.record, args.layers)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, ImportError) as error:
        print(f"FAIL base record: {error}")
        sys.exit(1)
