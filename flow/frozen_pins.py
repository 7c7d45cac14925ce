import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = Path(args.def_file).read_text()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
pins = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S).group(1)

# signal pins of the start layout, one shape each, at the same place
commands = []
for entry in pins.split(";"):
    entry = entry.strip()
    if not entry or "+ USE POWER" in entry or "+ USE GROUND" in entry:
        continue
    name = re.match(r"- (\S+) ", entry)
    shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
    if not name or len(shapes) != 1 or not place or place.group(3) != "N":
        sys.exit(f"frozen pins: cannot read the pin entry {entry[:80]!r}")
    layer, x1, y1, x2, y2 = shapes[0][0], *map(int, shapes[0][1:])
    x, y = int(place.group(1)), int(place.group(2))
    width = (x2 - x1) / units
    height = (y2 - y1) / units
    center_x = (x + (x1 + x2) / 2) / units
    center_y = (y + (y1 + y2) / 2) / units
    commands.append(f"place_pin -pin_name {{{name.group(1)}}} -layer {layer} "
                    f"-location {{{center_x:.3f} {center_y:.3f}}} -pin_size {{{width:.3f} {height:.3f}}}")

if not commands:
    sys.exit("frozen pins: no signal pin in the start layout")
header = f"# written by flow/frozen_pins.py from {args.def_file} (make frozen-pins)\n"
Path(args.out).write_text(header + "\n".join(commands) + "\n")
print(f"frozen pins: {len(commands)} signal pins from {args.def_file}")
