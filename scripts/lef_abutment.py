#!/usr/bin/env python3
# ----------------------------------------------------------------------
# lef_abutment.py    Two stacked copies meet pin to pin
# ----------------------------------------------------------------------

import argparse
import re
from pathlib import Path

from check_results import finish, result

# A copy's south pins take the north pins of the copy below, by name and
# index: apb_s_NAME to apb_n_NAME, pclk_s to pclk, presetn_s to presetn.
SOUTH = re.compile(r"^(apb_s_\S+|pclk_s|presetn_s)$")


def listed(items):
    return f" ({', '.join(items[:4])}{', ...' if len(items) > 4 else ''})" if items else ""


def twin(south):
    if south.startswith("apb_s_"):
        return "apb_n_" + south[len("apb_s_"):]
    return south[:-len("_s")]


def read_lef(path, macro):
    text = Path(path).read_text()
    body = re.search(rf"^\s*MACRO\s+{re.escape(macro)}\s*$(.*?)^\s*END\s+{re.escape(macro)}\s*$", text, re.S | re.M)
    if not body:
        raise ValueError(f"no MACRO {macro} in {path}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body.group(1))
    origin = re.search(r"ORIGIN\s+([-\d.]+)\s+([-\d.]+)", body.group(1))
    if origin and (float(origin.group(1)) != 0 or float(origin.group(2)) != 0):
        raise ValueError(f"origin {origin.group(1)} {origin.group(2)} is not 0 0")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body.group(1), re.S | re.M):
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        pins[name] = shapes
    return float(size.group(1)), float(size.group(2)), pins


def edge_shapes(shapes, y, tolerance=1e-4):
    """Shapes that touch the horizontal line at y."""
    return [shape for shape in shapes if shape[2] - tolerance <= y <= shape[4] + tolerance]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro", default="annex_sdd")
    arguments = parser.parse_args()

    try:
        width, height, pins = read_lef(arguments.lef, arguments.macro)
    except (OSError, ValueError) as error:
        result(False, "lef_abutment/inputs", str(error))
        finish()

    # The north copy sits on the south copy: the north copy's y = 0 is the
    # south copy's y = height.
    south_pins = sorted(name for name in pins if SOUTH.match(name))
    north_pins = {twin(name) for name in south_pins}
    unpaired = [name for name in south_pins if twin(name) not in pins]
    misplaced = []
    shorted = []
    for name in south_pins:
        if twin(name) not in pins:
            continue
        lower = edge_shapes(pins[name], 0.0)
        upper = edge_shapes(pins[twin(name)], height)
        if not lower or not upper:
            misplaced.append(f"{name} {'off the south edge' if not lower else ''}"
                             f"{twin(name) + ' off the north edge' if not upper else ''}")
            continue
        met = any(a[0] == b[0] and abs((a[1] + a[3]) / 2 - (b[1] + b[3]) / 2) < 1e-4 and
                  min(a[3], b[3]) > max(a[1], b[1]) for a in lower for b in upper)
        if not met:
            misplaced.append(f"{name} at x {lower[0][1]:g}..{lower[0][3]:g} on {lower[0][0]} against "
                             f"{twin(name)} at x {upper[0][1]:g}..{upper[0][3]:g} on {upper[0][0]}")

    # Any other pair of south and north shapes that touch would join two
    # different nets.
    for name in south_pins:
        for a in edge_shapes(pins[name], 0.0):
            for other, shapes in pins.items():
                if other == twin(name):
                    continue
                for b in edge_shapes(shapes, height):
                    if a[0] == b[0] and min(a[3], b[3]) > max(a[1], b[1]):
                        shorted.append(f"{name} on {other}")

    # North APB pins without a south twin
    lonely = sorted(name for name in pins if re.match(r"^(apb_n_\S+|pclk|presetn)$", name) and name not in north_pins)

    result(len(south_pins) > 0 and not unpaired, "lef_abutment/twins",
           f"{len(south_pins)} south pins, {len(unpaired)} without a north twin{listed(unpaired)}")
    result(len(south_pins) > 0 and not misplaced, "lef_abutment/aligned",
           f"{len(south_pins) - len(misplaced)} of {len(south_pins)} south pins meet their north twin at the same x "
           f"and layer in a {width:g} x {height:g} um stack{listed(misplaced)}")
    result(not shorted, "lef_abutment/shorts", f"{len(shorted)} south pins touch another net's north pin{listed(shorted)}")
    result(not lonely, "lef_abutment/north", f"{len(lonely)} north APB pins without a south twin{listed(lonely)}")
    finish()


if __name__ == "__main__":
    main()
