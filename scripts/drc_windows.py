#!/usr/bin/env python3
# ----------------------------------------------------------------------
# drc_windows.py    Windows of the die that DRC runs have checked
# ----------------------------------------------------------------------

import argparse
import bisect
import glob
import hashlib
import json
import math
import os
import re
from pathlib import Path

import klayout.db as db

from check_results import finish, result

# The kit's via layers, V0 to V8
VIA_LAYERS = {(18, 0), (21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0)}

# The top's layers below M6, which the tiles use too
LOW_LAYERS = {f"M{n}" for n in range(1, 6)} | {f"V{n}" for n in range(0, 6)}

# Window classes, narrowest region first
CLASSES = ["keep-out", "east-pins", "west-pins", "row-channel", "column-channel", "sram", "tile"]
CLAIM = 0.25

MACROS = {"sdd_tile", "fakeregfile_128x64"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


# ----------------------------------------------------------------------
# Clips of a run
# ----------------------------------------------------------------------

# A clip keeps whole each shape that meets its window and a small halo,
# so a long wire or strap reaches far out of the window. Vias are small,
# so the centre of the extent of the clip's vias gives the window.
def via_box(path):
    """Extent of a clip's vias, (x0, y0, x1, y1) in um."""
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise ValueError(f"{path}: unreadable ({str(error)[:120]})") from None
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells")
    top = tops[0]
    box = None
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        if (info.layer, info.datatype) not in VIA_LAYERS:
            continue
        extent = top.dbbox_per_layer(layer)
        if not extent.empty():
            box = extent if box is None else box + extent
    if box is None or box.empty():
        raise ValueError(f"{path}: no via in the clip")
    return box.left, box.bottom, box.right, box.top


def window_at(box, name, die_width, die_height, columns, rows):
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    column = math.floor(x / (die_width / columns))
    row = math.floor(y / (die_height / rows))
    if not (0 <= column < columns and 0 <= row < rows):
        raise ValueError(f"{name}: centre ({x:.3f}, {y:.3f}) lies outside the die")
    return column, row


def window_of(path, die_width, die_height, columns, rows):
    return window_at(via_box(path), path, die_width, die_height, columns, rows)


def clips_of(folder):
    return sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")),
                  key=lambda name: int(re.search(r"window(\d+)\.gds$", name).group(1)))


def folder_windows(folder, drawn, die_width, die_height, columns, rows):
    """The windows of a folder's clips, or None. A drawn folder holds
    the clips of a run that was stopped before the deck."""
    clips = clips_of(folder)
    reports = glob.glob(os.path.join(folder, "drc", "window*.lyrdb"))
    if not clips or (not drawn and len(clips) != len(reports)):
        result(False, folder, f"{len(clips)} clips and {len(reports)} reports")
        return None
    windows = set()
    for clip in clips:
        try:
            windows.add(window_of(clip, die_width, die_height, columns, rows))
        except ValueError as error:
            result(False, folder, str(error))
            return None
    if len(windows) != len(clips):
        result(False, folder, f"{len(clips)} clips map to {len(windows)} windows")
        return None
    return windows


# ----------------------------------------------------------------------
# GDS of runs and draws
# ----------------------------------------------------------------------

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def folder_layout(folder, drawn, gds):
    """SHA-256 of the GDS that a folder's run read, and the sign-off's
    version, from its report; a folder of copied clips keeps the hash in
    gds.sha256."""
    if drawn:
        stamp = Path(folder, "gds.sha256")
        return (stamp.read_text().split()[0] if stamp.exists() else None), None
    report = json.loads(Path(folder, "report.json").read_text())
    return report.get("inputs", {}).get(os.path.normpath(gds)), report.get("version")


def read_draws(folders):
    """Records of scripts/drc_draw.py by seed. A folder is one draw, or
    holds one sN folder per seed."""
    records = {}
    for folder in folders:
        path = Path(folder)
        draws = [path] if path.joinpath("draw.json").exists() or path.joinpath("draw.error").exists() else \
            sorted(entry for entry in path.glob("s*") if entry.is_dir())
        if not draws:
            result(False, folder, "holds no draw")
        for draw in draws:
            try:
                record = json.loads(draw.joinpath("draw.json").read_text())
                missing = [key for key in ("seed", "gds_sha256", "die_um", "clips") if key not in record]
                if missing:
                    raise ValueError(f"draw.json has no {', '.join(missing)}")
            except (OSError, ValueError) as error:
                reason = draw.joinpath("draw.error").read_text().strip() if draw.joinpath("draw.error").exists() else str(error)
                result(False, str(draw), f"no draw record ({reason})")
                continue
            if record["seed"] in records:
                result(False, str(draw), f"seed {record['seed']} is drawn twice")
                continue
            record["folder"] = str(draw)
            records[record["seed"]] = record
    return records


def seed_ranges(seeds):
    parts, ordered = [], sorted(seeds)
    first = 0
    for index in range(1, len(ordered) + 1):
        if index == len(ordered) or ordered[index] != ordered[index - 1] + 1:
            low, high = ordered[first], ordered[index - 1]
            parts.append(str(low) if low == high else f"{low}-{high}")
            first = index
    return ", ".join(parts)


# ----------------------------------------------------------------------
# LEF: sizes, layer widths and vias
# ----------------------------------------------------------------------

def read_lef(paths, units):
    sizes, widths, vias = {}, {}, {}
    for path in paths:
        text = re.sub(r"#.*", "", Path(path).read_text())
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if size:
                sizes[name] = (round(float(size.group(1)) * units), round(float(size.group(2)) * units))
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            if re.search(r"^\s*TYPE\s+ROUTING", body, re.M):
                width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
                if width:
                    widths[name] = round(float(width.group(1)) * units)
        for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            rects, layer = [], None
            for line in body.splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    x0, y0, x1, y1 = (round(float(value) * units) for value in words[1:5])
                    rects.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            vias[name] = rects
    return sizes, widths, vias


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------

def statements(lines):
    """Each statement of a section as its list of words, up to its ';'."""
    words = []
    for line in lines:
        for word in line.split():
            if word == ";":
                yield words
                words = []
            else:
                words.append(word)
    if words:
        yield words


def def_vias(words_list):
    vias = {}
    for words in words_list:
        if words[:1] != ["-"]:
            continue
        name, fields, rects = words[1], {}, []
        index = 2
        while index < len(words):
            if words[index] != "+":
                raise ValueError(f"via {name}: unexpected '{words[index]}'")
            key = words[index + 1]
            if key == "RECT":
                layer = words[index + 2]
                x0, y0, x1, y1 = int(words[index + 4]), int(words[index + 5]), int(words[index + 8]), int(words[index + 9])
                rects.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                index += 11
            elif key in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL"):
                count = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2}[key]
                fields[key] = words[index + 2:index + 2 + count]
                index += 2 + count
            else:
                raise ValueError(f"via {name}: '+ {key}' is not read")
        if "VIARULE" in fields:
            cut_x, cut_y = map(int, fields["CUTSIZE"])
            space_x, space_y = map(int, fields["CUTSPACING"])
            rows, columns = map(int, fields["ROWCOL"])
            bottom_x, bottom_y, top_x, top_y = map(int, fields["ENCLOSURE"])
            bottom, cut, top = fields["LAYERS"]
            half_x = (columns * cut_x + (columns - 1) * space_x) // 2
            half_y = (rows * cut_y + (rows - 1) * space_y) // 2
            rects = [(cut, -half_x, -half_y, half_x, half_y),
                     (bottom, -half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y),
                     (top, -half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y)]
        vias[name] = rects
    return vias


def segment(layer, start, end, width, extension):
    half = width // 2
    x0, x1 = sorted((start[0], end[0]))
    y0, y1 = sorted((start[1], end[1]))
    if x0 == x1:
        return (layer, x0 - half, y0 - extension, x1 + half, y1 + extension)
    if y0 == y1:
        return (layer, x0 - extension, y0 - half, x1 + extension, y1 + half)
    return (layer, x0 - half, y0 - half, x1 + half, y1 + half)


def wiring(words, special, widths, rules, vias):
    """Shapes (layer, x0, y0, x1, y1, kind) of one net's routing. A
    supply via that reaches up to M6 is of kind "grid-via"."""
    shapes = []
    kind = "supply" if special else "signal"
    rule = None
    for index, word in enumerate(words[:-1]):
        if word == "NONDEFAULTRULE" and words[index - 1] == "+":
            rule = rules.get(words[index + 1])
            if rule is None:
                raise ValueError(f"net {words[1]}: no rule {words[index + 1]}")
    count = len(words)
    index = 0
    while index < count:
        word = words[index]
        starts = word == "NEW" or (word in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and words[index - 1] == "+")
        if special and word in ("RECT", "POLYGON", "VIA") and words[index - 1] == "+":
            raise ValueError(f"net {words[1]}: '+ {word}' is not read")
        if not starts:
            index += 1
            continue

        # Layer, width and shape of the path
        layer = words[index + 1]
        index += 2
        taper = False
        if special:
            width = int(words[index])
            index += 1
        while index < count and words[index] in ("TAPER", "TAPERRULE", "STYLE", "+"):
            if words[index] == "TAPER":
                taper = True
                index += 1
            elif words[index] == "+" and words[index + 1] not in ("SHAPE", "STYLE", "MASK"):
                break
            else:
                index += 2 + (words[index] == "+")
        if not special:
            if layer not in widths:
                raise ValueError(f"net {words[1]}: layer {layer} has no width")
            width = rule.get(layer, widths[layer]) if rule and not taper else widths[layer]

        # Points, vias and patches
        last, virtual = None, False
        while index < count:
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                x, y = words[index + 1], words[index + 2]
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                extension = int(words[index + 3]) if close == index + 4 else width // 2
                if last is not None and not virtual:
                    shapes.append(segment(layer, last, point, width, extension) + (kind,))
                last, virtual = point, False
                index = close + 1
            elif word == "VIRTUAL":
                last, virtual = (int(words[index + 2]), int(words[index + 3])), True
                index += 5
            elif word == "MASK":
                index += 2
            elif word == "RECT":
                dx0, dy0, dx1, dy1 = (int(value) for value in words[index + 2:index + 6])
                shapes.append((layer, last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1, kind))
                index += 7
            elif word in vias:
                if index + 1 < count and words[index + 1] in ORIENTATIONS:
                    raise ValueError(f"net {words[1]}: via {word} turned {words[index + 1]} is not read")
                metals = [via_layer for via_layer, *_ in vias[word] if via_layer.startswith("M")]
                via_kind = "grid-via" if special and "M6" in metals else kind
                for via_layer, x0, y0, x1, y1 in vias[word]:
                    shapes.append((via_layer, last[0] + x0, last[1] + y0, last[0] + x1, last[1] + y1, via_kind))
                others = [metal for metal in dict.fromkeys(metals) if metal != layer]
                if len(others) == 1:
                    layer = others[0]
                index += 1
            elif word in ("NEW", "+"):
                break
            else:
                raise ValueError(f"net {words[1]}: unexpected '{word}' in its routing")
    return shapes


def read_def(path, sizes, widths, lef_vias):
    with open(path) as stream:
        lines = stream.readlines()
    sections, current, units, die = {}, None, None, None
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if current is None:
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = tuple(int(words[index]) for index in (2, 3, 6, 7))
            elif words[0] in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "BLOCKAGES", "SPECIALNETS", "NETS") and len(words) == 3:
                current, first = words[0], number + 1
        elif words[:2] == ["END", current]:
            sections[current] = lines[first:number]
            current = None
    if units is None or die is None or "COMPONENTS" not in sections or "NETS" not in sections:
        raise ValueError(f"{path}: no units, die area, components or nets")

    # Vias and non-default widths
    vias = dict(lef_vias)
    vias.update(def_vias(statements(sections.get("VIAS", []))))
    rules = {}
    for words in statements(sections.get("NONDEFAULTRULES", [])):
        if words[:1] == ["-"]:
            rules[words[1]] = {words[index + 1]: int(words[index + 3])
                               for index, word in enumerate(words[:-3]) if word == "LAYER" and words[index + 2] == "WIDTH"}

    # Components as boxes
    components = []
    for words in statements(sections["COMPONENTS"]):
        if words[:1] != ["-"]:
            continue
        name, master = words[1], words[2]
        place = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED")]
        if not place:
            raise ValueError(f"component {name} is not placed")
        if master not in sizes:
            raise ValueError(f"component {name}: master {master} has no size in the LEFs")
        at = place[0]
        x, y, orientation = int(words[at + 2]), int(words[at + 3]), words[at + 5]
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        components.append((name, master, (x, y, x + width, y + height)))

    blockages = []
    for words in statements(sections.get("BLOCKAGES", [])):
        if words[:3] == ["-", "PLACEMENT", "RECT"]:
            blockages.append(tuple(int(words[index]) for index in (4, 5, 8, 9)))

    # Routing below M6
    shapes = []
    for section, special in (("SPECIALNETS", True), ("NETS", False)):
        for words in statements(sections.get(section, [])):
            if words[:1] == ["-"]:
                shapes.extend(shape for shape in wiring(words, special, widths, rules, vias) if shape[0] in LOW_LAYERS)
    return units, die, components, blockages, shapes


# ----------------------------------------------------------------------
# Classes and required windows
# ----------------------------------------------------------------------

def class_regions(die, components, blockages):
    tiles = [box for _, master, box in components if master == "sdd_tile"]
    srams = [box for _, master, box in components if master == "fakeregfile_128x64"]
    corner = [box for box in blockages if box[2] == die[2] and box[3] == die[3]]
    if not tiles or not srams or len(corner) != 1:
        raise ValueError(f"{len(tiles)} tiles, {len(srams)} SRAMs and {len(corner)} keep-outs at the north-east corner")

    def region(*boxes):
        return db.Region([db.Box(*box) for box in boxes])

    array_west = min(box[0] for box in tiles)
    array_east = max(box[2] for box in tiles)
    sram_east = max(box[2] for box in srams)
    keep_out = region(corner[0])
    regions = {
        "keep-out": keep_out,
        "west-pins": region((die[0], die[1], array_west, die[3])),
        "east-pins": region((sram_east, die[1], die[2], die[3])) - keep_out,
        "sram": region((array_east, die[1], sram_east, die[3])) - keep_out,
        "tile": region(*tiles),
    }

    # Channels between the tile rows, and the rest of the tile array
    row_channel = db.Region()
    tops = sorted({box[3] for box in tiles})
    bottoms = sorted({box[1] for box in tiles})
    for top in tops:
        above = [bottom for bottom in bottoms if bottom >= top]
        if above:
            row_channel += region((array_west, top, array_east, above[0]))
    regions["row-channel"] = row_channel
    regions["column-channel"] = region((array_west, die[1], array_east, die[3])) - regions["tile"] - row_channel
    return regions


# A window takes the first class of CLASSES that covers at least a
# quarter of its area, or else the class that covers most of it. The pin
# strips, the keep-out and the channels are narrower than a window, and
# under a plain majority the pin strips would lose every window to their
# neighbours.
def classify(regions, edges_x, edges_y):
    classes = {}
    for column in range(len(edges_x) - 1):
        for row in range(len(edges_y) - 1):
            window = db.Box(edges_x[column], edges_y[row], edges_x[column + 1], edges_y[row + 1])
            areas = {name: (regions[name] & db.Region(window)).area() / window.area() for name in CLASSES}
            claimed = [name for name in CLASSES if areas[name] >= CLAIM]
            classes[column, row] = claimed[0] if claimed else max(CLASSES, key=lambda name: areas[name])
    return classes


def spans(low, high, edges):
    """Indices of the windows between edges that [low, high] overlaps."""
    last_window = len(edges) - 2
    first = min(max(bisect.bisect_right(edges, low) - 1, 0), last_window)
    last = min(max(bisect.bisect_left(edges, high) - 1, first), last_window)
    return range(first, last + 1)


def required_windows(components, shapes, edges_x, edges_y):
    """What each window holds of the top's own layout below M6: "cell",
    "signal", "supply" or "grid-via"."""
    holds = {}
    boxes = [("cell", *box) for _, master, box in components if master not in MACROS]
    boxes += [(kind, x0, y0, x1, y1) for _, x0, y0, x1, y1, kind in shapes]
    for kind, x0, y0, x1, y1 in boxes:
        for column in spans(x0, x1, edges_x):
            for row in spans(y0, y1, edges_y):
                holds.setdefault((column, row), set()).add(kind)
    return holds


# ----------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------

def print_by_class(windows, classes):
    for name in CLASSES:
        listed = [f"({c},{r})" for c, r in windows if classes[c, r] == name]
        for start in range(0, len(listed), 12):
            print(f"  {name if start == 0 else '':<16}" + " ".join(listed[start:start + 12]))


def print_windows(windows, classes):
    if classes:
        print_by_class(windows, classes)
        return
    listed = [f"({c},{r})" for c, r in windows]
    for start in range(0, len(listed), 12):
        print("  " + " ".join(listed[start:start + 12]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=float, help="die width in um, or the DEF's")
    parser.add_argument("--height", type=float, help="die height in um, or the DEF's")
    parser.add_argument("--size", type=float, default=10.0)
    parser.add_argument("--def", dest="def_file", help="routed DEF: class each window and find those that must be checked")
    parser.add_argument("--lef", nargs="+", default=[], help="technology, cell and macro LEFs, with --def")
    parser.add_argument("--drawn", action="append", default=[], metavar="FOLDER",
                        help="clips of a draw whose run passed on the same GDS, stopped before the deck; once per folder")
    parser.add_argument("--gds", help="the level's GDS as its configuration names it: every run and draw must have read these bytes")
    parser.add_argument("--draws", action="append", default=[], metavar="FOLDER",
                        help="draws of scripts/drc_draw.py, as candidates that are not checked; once per folder")
    parser.add_argument("--recorded", type=int, action="append", default=[], metavar="SEED",
                        help="a seed whose whole DRC run passed on this GDS as the project's records give, but whose "
                             "folder is gone: its windows are taken from its draw; once per seed")
    parser.add_argument("--pick", type=int, help="choose at most this many drawn seeds")
    parser.add_argument("--target", type=int, help="choose drawn seeds until this many required windows are checked")
    parser.add_argument("folders", nargs="*")
    args = parser.parse_args()
    if args.draws and not args.gds:
        parser.error("--draws needs --gds")
    if args.recorded and not args.draws:
        parser.error("--recorded needs --draws")
    if (args.pick is not None or args.target is not None) and not args.draws:
        parser.error("--pick and --target need --draws")

    # Draws and the GDS they must share with the runs
    draws, reference = {}, None
    if args.gds:
        try:
            reference = sha256(args.gds)
        except OSError as error:
            result(False, "drc_windows/gds", str(error))
            finish()
        print(f"{args.gds}: SHA-256 {reference}")
    if args.draws:
        draws = read_draws(args.draws)

    # Die and layout data
    classes, holds = None, {}
    width, height = args.width, args.height
    if args.def_file:
        try:
            units = int(re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", Path(args.def_file).read_text()[:20000], re.M).group(1))
            sizes, widths, lef_vias = read_lef(args.lef, units)
            units, die, components, blockages, shapes = read_def(args.def_file, sizes, widths, lef_vias)
            regions = class_regions(die, components, blockages)
        except (OSError, ValueError, AttributeError, IndexError) as error:
            result(False, "drc_windows/def", f"{type(error).__name__}: {error}")
            finish()
        die_width, die_height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
        for given, found in ((width, die_width), (height, die_height)):
            if given is not None and abs(given - found) > 1e-3:
                result(False, "drc_windows/die", f"{given} um given, {found} um in the DEF")
        width, height = die_width, die_height
    elif width is None and height is None and draws:
        width, height = next(iter(draws.values()))["die_um"]
    if width is None or height is None or not (args.folders or args.drawn or args.draws):
        parser.error("give --width and --height, --def or --draws, and at least one folder")

    columns = math.ceil(width / args.size)
    rows = math.ceil(height / args.size)
    total = columns * rows
    if args.def_file:
        edges_x = [die[0] + round(index * (die[2] - die[0]) / columns) for index in range(columns + 1)]
        edges_y = [die[1] + round(index * (die[3] - die[1]) / rows) for index in range(rows + 1)]
        classes = classify(regions, edges_x, edges_y)
        holds = required_windows(components, shapes, edges_x, edges_y)
        print(f"{args.def_file}: {len(components)} components, {len(shapes)} wire and via shapes on M1 to M5 and V0 to V5")

    # Windows of each folder, on the same GDS only
    checked, versions, runs = set(), set(), {}
    for folder, drawn in [(folder, True) for folder in args.drawn] + [(folder, False) for folder in args.folders]:
        if reference:
            try:
                found, version = folder_layout(folder, drawn, args.gds)
            except (OSError, ValueError) as error:
                result(False, folder, f"no GDS hash to compare ({error})")
                continue
            if found is None:
                result(False, folder, f"no hash of {args.gds} in its {'gds.sha256' if drawn else 'report'}; not counted")
                continue
            if found != reference:
                result(False, folder, f"made on GDS {found[:8]}..., not {reference[:8]}...; not counted")
                continue
            if version:
                versions.add(version)
        windows = folder_windows(folder, drawn, width, height, columns, rows)
        if windows is None:
            continue
        runs[folder] = windows
        new = windows - checked
        checked |= windows
        kind = "drawn, no reports" if drawn else "reports"
        result(True, folder, f"{len(windows)} windows ({kind}), {len(new)} not checked before, {len(checked)} of {total} in all")

    # Windows that each drawn seed would check
    reach = {}
    for seed, record in sorted(draws.items()):
        name = record["folder"]
        if record.get("gds_sha256") != reference:
            result(False, name, f"drawn on GDS {str(record.get('gds_sha256'))[:8]}..., not {reference[:8]}...; refused")
            continue
        if versions and record.get("signoff") not in versions:
            result(False, name, f"drawn by signoff {record.get('signoff')}, the runs by {', '.join(sorted(versions))}; refused")
            continue
        if any(abs(given - found) > 1e-3 for given, found in zip((width, height), record["die_um"])):
            result(False, name, f"die {record['die_um']} um, not {width} x {height}")
            continue
        try:
            windows = {window_at(clip["vias_um"], clip["clip"], width, height, columns, rows) for clip in record["clips"]}
        except (KeyError, ValueError) as error:
            result(False, name, f"unreadable clip record ({error})")
            continue
        if len(windows) != len(record["clips"]):
            result(False, name, f"{len(record['clips'])} clips map to {len(windows)} windows")
            continue
        reach[seed] = windows
        same = [folder for folder, run in runs.items() if run == windows]
        print(f"draw s{seed}: {len(windows)} windows, {len(windows - checked)} not checked"
              + (f", the same as {', '.join(same)}" if same else ""))

    # Runs whose folders are gone: each one's windows are those that its
    # seed draws on the same GDS, since the draw is the run's own sample
    for seed in args.recorded:
        if seed not in reach:
            result(False, f"recorded s{seed}", "no draw of this seed on this GDS; not counted")
            continue
        new = reach[seed] - checked
        checked |= reach[seed]
        result(True, f"recorded s{seed}", f"{len(reach[seed])} windows (recorded run, windows from its draw), "
               f"{len(new)} not checked before, {len(checked)} of {total} in all")

    every = {(column, row) for column in range(columns) for row in range(rows)}
    print(f"windows checked: {len(checked)} of {total} ({columns} x {rows} of "
          f"{width / columns:.3f} x {height / rows:.3f} um)")

    # Coverage by class. The grid's vias from M6 down to the straps of the
    # tiles stand over every tile, so the windows that hold nothing else of
    # the top are counted apart.
    if classes:
        required = set(holds)
        routed = {window for window, kinds in holds.items() if kinds - {"grid-via"}}
        print(f"\n{'class':<16}{'windows':>9}{'checked':>9}{'cells or wires':>16}{'checked':>9}"
              f"{'grid vias only':>16}{'checked':>9}")
        for name in CLASSES + ["all"]:
            members = {window for window in every if name == "all" or classes[window] == name}
            only = (members & required) - routed
            print(f"{name:<16}{len(members):>9}{len(members & checked):>9}{len(members & routed):>16}"
                  f"{len(members & routed & checked):>9}{len(only):>16}{len(only & checked):>9}")
        for title, group in (("required windows not checked, with top cells or wires below M6", routed),
                             ("required windows not checked, with grid vias only", required - routed)):
            missing = sorted(group - checked)
            print(f"\n{title}: {len(missing)}")
            print_by_class(missing, classes)
    else:
        routed = every
        missing = sorted(every - checked)
        if missing and len(missing) <= 40:
            print("not checked: " + " ".join(f"({c},{r})" for c, r in missing))
    if not draws:
        finish()

    # Greedy choice of drawn seeds. Each pick adds the most required
    # windows not yet checked; ties go to the most new windows of any kind,
    # then to the lowest seed.
    goal = "required windows" if classes else "windows"
    print(f"\nseeds drawn: {seed_ranges(draws)} ({len(draws)} draws, {len(reach)} on this GDS)")
    chosen, covered = [], set(checked)
    if args.pick is not None or args.target is not None:
        required_columns = f"{'new required':>14}{'required':>10}" if classes else ""
        print(f"{'pick':<6}{'seed':>6}{required_columns}{'new windows':>13}{'windows':>9}")
        while (args.pick is None or len(chosen) < args.pick) and (args.target is None or len(routed & covered) < args.target):
            candidates = [seed for seed in reach if seed not in chosen and seed not in args.recorded]
            if not candidates:
                break
            best = max(candidates, key=lambda seed: (len((reach[seed] & routed) - covered), len(reach[seed] - covered), -seed))
            if not reach[best] - covered:
                break
            gain, gain_all = len((reach[best] & routed) - covered), len(reach[best] - covered)
            chosen.append(best)
            covered |= reach[best]
            required_columns = f"{gain:>14}{len(routed & covered):>10}" if classes else ""
            print(f"{len(chosen):<6}{best:>6}{required_columns}{gain_all:>13}{len(covered):>9}")
        required_total = f"{len(routed & covered)} of {len(routed)} required windows and " if classes else ""
        print(f"chosen: {' '.join(str(seed) for seed in chosen) or 'none'}; with the runs, "
              f"{required_total}{len(covered)} of {total} windows")
        if args.target is not None:
            result(len(routed & covered) >= args.target, "drc_windows/target",
                   f"{len(routed & covered)} of {args.target} {goal} with {len(chosen)} drawn seeds")

    # Windows that no drawn seed reaches
    reachable = set(checked).union(*reach.values())
    groups = [(f"{goal} that no run or drawn seed reaches", routed)]
    if classes:
        groups.append(("other windows that no run or drawn seed reaches", every - routed))
    for title, group in groups:
        missing = sorted(group - reachable)
        print(f"\n{title}: {len(missing)}")
        print_windows(missing, classes)
    finish()


if __name__ == "__main__":
    main()
