#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spare_reach.py    Spare clusters and their reach in a layout
# ----------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CLUSTER = {
    "inv": ("INVx2_ASAP7_75t_R", 3),
    "buf": ("BUFx2_ASAP7_75t_R", 1),
    "nand": ("NAND2x1_ASAP7_75t_R", 2),
    "nor": ("NOR2x1_ASAP7_75t_R", 2),
    "aoi": ("AOI22x1_ASAP7_75t_R", 1),
    "oai": ("OAI22x1_ASAP7_75t_R", 1),
    "ao": ("AO22x1_ASAP7_75t_R", 1),
    "xor": ("XOR2x1_ASAP7_75t_R", 1),
    "tiehi": ("TIEHIx1_ASAP7_75t_R", 1),
    "tielo": ("TIELOx1_ASAP7_75t_R", 1),
    "flop": ("SDFHx1_ASAP7_75t_R", 2),
    "tie": ("TIELOx1_ASAP7_75t_R", 1),
}
SPARE = re.compile(r"^spare_(\d+)_(\d+)_([a-z]+?)(\d*)$")
REGISTER = re.compile(r"^(SDF|DFF)")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s+.*\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


class ReachError(Exception):
    def __init__(self, item, detail):
        super().__init__(detail)
        self.item = item


# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

# Cell sizes, and the input pin rectangles of the macros named
def read_lefs(paths, macros):
    sizes = {}
    pins = defaultdict(list)
    for path in paths:
        macro = pin = None
        direction = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, direction = words[1], None
            elif words[0] == "DIRECTION" and pin is not None:
                direction = words[1]
            elif words[0] == "RECT" and pin is not None and macro in macros and direction == "INPUT":
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                pins[macro].append((pin, (x1 + x2) / 2, (y1 + y2) / 2))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = pin = None
    return sizes, pins


def read_def(path):
    components = []
    unit = None
    section = False
    statement = ""
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            unit = float(words[3])
        elif words[0] == "COMPONENTS":
            section = True
        elif section and words[0] == "END" and words[1:2] == ["COMPONENTS"]:
            section = False
        elif section:
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                text = statement.strip()
                statement = ""
                match = COMPONENT.match(text)
                if not match:
                    if "UNPLACED" in text:
                        raise ReachError("def", f"unplaced component in {path}: {text[:80]}")
                    raise ReachError("def", f"unread component in {path}: {text[:80]}")
                name, master, _, x, y, orient = match.groups()
                components.append((name.replace("\\", ""), master, int(x), int(y), orient))
    if unit is None or not components:
        raise ReachError("def", f"no units or no components in {path}")
    return unit, components


# Pin centre of a macro placed N or FS (mirrored about the x axis)
def place_pin(x, y, orient, size, pin_x, pin_y):
    if orient == "N":
        return x + pin_x, y + pin_y
    if orient == "FS":
        return x + pin_x, y + size[1] - pin_y
    raise ReachError("orient", f"macro orientation {orient} is not handled")


# ----------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------

def reach(arguments):
    macros = set(arguments.macro or [])
    sizes, macro_pins = read_lefs(arguments.lef, macros)
    unit, components = read_def(arguments.def_file)

    clusters = defaultdict(list)
    registers = []
    pins = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            raise ReachError("lef", f"{name} is a {master}, which no cell view has")
        width, height = sizes[master]
        centre = (x / unit + width / 2, y / unit + height / 2)
        match = SPARE.match(name)
        if match:
            row, column, kind, _ = match.groups()
            clusters[(int(row), int(column))].append((kind, master, centre))
        elif REGISTER.match(master):
            registers.append((name, centre))
        elif master in macros:
            for pin, pin_x, pin_y in macro_pins[master]:
                pins.append((f"{name}/{pin}", place_pin(x / unit, y / unit, orient, sizes[master], pin_x, pin_y)))
    if not clusters:
        raise ReachError("clusters", f"no spare cluster in {arguments.def_file}")
    if macros and not pins:
        raise ReachError("pins", f"no input pin of {', '.join(sorted(macros))} in {arguments.def_file}")

    # Every cluster holds the full set
    broken = []
    centres = []
    for key, cells in sorted(clusters.items()):
        found = defaultdict(list)
        for kind, master, centre in cells:
            found[kind].append(master)
        for kind, (master, count) in CLUSTER.items():
            if found.get(kind, []) != [master] * count:
                broken.append(f"spare_{key[0]}_{key[1]}: {kind} {found.get(kind, [])}")
        extra = sorted(set(found) - set(CLUSTER))
        if extra:
            broken.append(f"spare_{key[0]}_{key[1]}: unknown {extra}")
        centres.append((sum(c[0] for _, _, c in cells) / len(cells), sum(c[1] for _, _, c in cells) / len(cells)))
    size = sum(count for _, count in CLUSTER.values())
    result(not broken, "spare_reach/clusters",
           f"{len(clusters)} clusters of {size} cells" if not broken else f"{len(broken)} wrong: {'; '.join(broken[:4])}")

    def farthest(points):
        worst = (0.0, "")
        for name, (x, y) in points:
            distance = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
            worst = max(worst, (distance, name))
        return worst

    distance, name = farthest(registers)
    result(distance <= arguments.register_reach, "spare_reach/registers",
           f"{len(registers)} registers, farthest {distance:.2f} um from a cluster ({name}), limit {arguments.register_reach} um")
    if macros:
        distance, name = farthest(pins)
        result(distance <= arguments.pin_reach, "spare_reach/macro_pins",
               f"{len(pins)} macro input pins, farthest {distance:.2f} um from a cluster ({name}), limit {arguments.pin_reach} um")


failures = 0
passes = 0


def result(passed, item, text):
    global failures, passes
    failures += not passed
    passes += passed
    print(f"{'PASS' if passed else 'FAIL'} {item}: {text}")


def main():
    parser = argparse.ArgumentParser(description="Spare clusters of a routed layout and their distance to the registers")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--macro", action="append", help="macro master whose input pins the clusters must reach")
    parser.add_argument("--register-reach", type=float, default=16.0)
    parser.add_argument("--pin-reach", type=float, default=31.0)
    arguments = parser.parse_args()
    try:
        reach(arguments)
    except (ReachError, OSError, ValueError) as error:
        result(False, f"spare_reach/{getattr(error, 'item', 'read')}", str(error))
    print(f"{passes} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
