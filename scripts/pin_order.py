#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pin_order.py    Pin order file of a placed or routed DEF
# ----------------------------------------------------------------------

"""pin_order.py DEF OUT: one line a pin, grouped by edge, in order along it
(west and east from south to north, north and south from west to east)."""

import re
import sys

definition, output = sys.argv[1], sys.argv[2]
text = open(definition).read()

units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
pins_text = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)

pins = []
for entry in pins_text.split(";"):
    name = re.search(r"-\s+(\S+)\s+\+ NET", entry)
    place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
    layer = re.search(r"\+ LAYER (\S+)", entry)
    if not name:
        continue
    if not place or not layer:
        sys.exit(f"pin_order: pin {name.group(1)} is not placed")
    if re.search(r"\+ USE (POWER|GROUND)", entry):
        continue
    x, y = int(place.group(1)), int(place.group(2))
    if x <= die[0] + units:
        edge, key = "west", y
    elif x >= die[2] - units:
        edge, key = "east", y
    elif y <= die[1] + units:
        edge, key = "south", x
    elif y >= die[3] - units:
        edge, key = "north", x
    else:
        sys.exit(f"pin_order: pin {name.group(1)} is on no edge")
    pins.append((edge, key, name.group(1), x / units, y / units, layer.group(1)))

with open(output, "w") as out:
    out.write(f"# Pin order of {definition.split('/')[-1]}, written by scripts/pin_order.py\n")
    out.write("# edge  pin  x_um  y_um  layer\n")
    for edge in ("west", "north", "east", "south"):
        for _, _, name, x, y, layer in sorted(pin for pin in pins if pin[0] == edge):
            out.write(f"{edge:6s} {name:24s} {x:10.3f} {y:10.3f} {layer}\n")
print(f"pin_order: {len(pins)} pins written to {output}")
