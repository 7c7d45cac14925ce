#!/usr/bin/env python3
"""Static IR drop of edch_sic per rail, from the sign-off run's node voltages.

Prints the worst drop of each supply net with its location, and writes a
voltage map: a table of the worst drop per tile and a PNG heat map.
"""

import argparse
import csv
import struct
import sys
import zlib

RAILS = {"VDD": "power", "VSS": "ground"}


def read_nodes(path, net, supply):
    nodes = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        needed = {"Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            sys.exit(f"ir_report: {path} lacks the columns {sorted(needed)}")
        for row in reader:
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (TypeError, ValueError):
                sys.exit(f"ir_report: unparsed line in {path}: {row}")
            drop = supply - volts if RAILS[net] == "power" else volts
            nodes.append((drop, x, y, row["Instance"], row["Layer"]))
    if not nodes:
        sys.exit(f"ir_report: no nodes in {path}")
    return nodes


def tile_map(nodes, tile, width, height):
    columns = int(width // tile) + 1
    rows = int(height // tile) + 1
    worst = [[None] * columns for _ in range(rows)]
    for drop, x, y, _, _ in nodes:
        column = min(int(x // tile), columns - 1)
        row = min(int(y // tile), rows - 1)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop
    return worst


def write_png(path, worst, full_scale, scale):
    rows = len(worst)
    columns = len(worst[0])
    raw = bytearray()
    for row in reversed(range(rows)):
        for _ in range(scale):
            raw.append(0)
            for column in range(columns):
                drop = worst[row][column]
                if drop is None:
                    pixel = (40, 40, 40)
                else:
                    level = min(1.0, max(0.0, drop / full_scale))
                    pixel = (int(255 * level), int(200 * (1 - abs(2 * level - 1))), int(255 * (1 - level)))
                raw.extend(bytes(pixel) * scale)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", columns * scale, rows * scale, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(bytes(raw), 9))
                  + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir_dir", help="the sign-off run's ir folder")
    parser.add_argument("--supply", type=float, required=True, help="supply of the corner, V")
    parser.add_argument("--limit", type=float, required=True, help="limit per rail, percent of the supply")
    parser.add_argument("--size", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--tile", type=float, default=25.0)
    parser.add_argument("--out", required=True, help="prefix of the map files")
    args = parser.parse_args()

    failed = False
    table = []
    for net in RAILS:
        nodes = read_nodes(f"{args.ir_dir}/{net}.voltage.csv", net, args.supply)
        drop, x, y, instance, layer = max(nodes)
        percent = 100 * drop / args.supply
        verdict = "PASS" if percent <= args.limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {net}: worst drop {1000 * drop:.3f} mV ({percent:.4f}% of {args.supply} V) "
              f"at ({x:.2f}, {y:.2f}) um, {instance} on {layer}, {len(nodes)} nodes")
        worst = tile_map(nodes, args.tile, *args.size)
        write_png(f"{args.out}_{net}.png", worst, max(drop, 1e-9), 4)
        table.append((net, worst))

    with open(f"{args.out}.txt", "w") as out:
        out.write(f"worst drop in mV per {args.tile:g} um tile, row 0 at the bottom edge\n")
        for net, worst in table:
            out.write(f"\n{net}\n")
            for index in reversed(range(len(worst))):
                cells = " ".join("   -  " if v is None else f"{1000 * v:6.3f}" for v in worst[index])
                out.write(f"{index:3d} {cells}\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
