#!/usr/bin/env python3
# ----------------------------------------------------------------------
# keepout.py    Monitor keep-out in the routed layout and abstract
# ----------------------------------------------------------------------

import argparse
import re
from pathlib import Path

from check_results import finish, result

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s;]+|;')


def listed(items):
    items = sorted(items)
    return f" ({', '.join(items[:4])}{', ...' if len(items) > 4 else ''})" if items else ""


# ----------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------

def overlaps(rect, box):
    """Overlap of interiors. A shape that only touches the box is outside."""
    return rect[0] < box[2] and rect[2] > box[0] and rect[1] < box[3] and rect[3] > box[1]


def transform(point, orient):
    x, y = point
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x)}[orient]


def place(rect, origin, orient="N"):
    (ax, ay), (bx, by) = transform(rect[:2], orient), transform(rect[2:], orient)
    return (min(ax, bx) + origin[0], min(ay, by) + origin[1], max(ax, bx) + origin[0], max(ay, by) + origin[1])


def polygon_rects(points):
    """Rectilinear polygon as rectangles, one per horizontal slab."""
    edges = [(points[i], points[(i + 1) % len(points)]) for i in range(len(points))]
    levels = sorted({y for _, y in points})
    rects = []
    for low, high in zip(levels, levels[1:]):
        middle = (low + high) / 2
        crossings = sorted(a[0] for a, b in edges if a[0] == b[0] and min(a[1], b[1]) < middle < max(a[1], b[1]))
        if any(a[0] != b[0] and a[1] != b[1] for a, b in edges):
            raise ValueError("polygon with a diagonal edge")
        for left, right in zip(crossings[::2], crossings[1::2]):
            rects.append((left, low, right, high))
    return rects


def subtract(rect, box):
    """A rectangle less a box, as up to four rectangles."""
    if not overlaps(rect, box):
        return [rect]
    low, high = max(rect[1], box[1]), min(rect[3], box[3])
    pieces = [(rect[0], rect[1], rect[2], box[1]), (rect[0], box[3], rect[2], rect[3]),
              (rect[0], low, box[0], high), (box[2], low, rect[2], high)]
    return [piece for piece in pieces if piece[0] < piece[2] and piece[1] < piece[3]]


def distance(rect, box):
    dx = max(box[0] - rect[2], rect[0] - box[2], 0)
    dy = max(box[1] - rect[3], rect[1] - box[3], 0)
    return round((dx * dx + dy * dy) ** 0.5)


def covered(rects, box):
    """Whether the union of rects covers the box."""
    clipped = [(max(r[0], box[0]), max(r[1], box[1]), min(r[2], box[2]), min(r[3], box[3])) for r in rects]
    clipped = [r for r in clipped if r[0] < r[2] and r[1] < r[3]]
    xs = sorted({box[0], box[2]} | {v for r in clipped for v in (r[0], r[2])})
    ys = sorted({box[1], box[3]} | {v for r in clipped for v in (r[1], r[3])})
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            if not any(r[0] <= x1 and x2 <= r[2] and r[1] <= y1 and y2 <= r[3] for r in clipped):
                return False
    return True


def via_rule_shapes(rule, dbu):
    """Shapes of a via given by cut size, spacing, enclosure and rows."""
    cut_width, cut_height = rule["CUTSIZE"]
    space_x, space_y = rule["CUTSPACING"]
    bottom_x, bottom_y, top_x, top_y = rule["ENCLOSURE"]
    rows, columns = rule.get("ROWCOL", (1, 1))
    origin_x, origin_y = rule.get("ORIGIN", (0, 0))
    offsets = rule.get("OFFSET", (0, 0, 0, 0))
    bottom, cut, top = rule["LAYERS"]
    half_width = (columns * cut_width + (columns - 1) * space_x) / 2
    half_height = (rows * cut_height + (rows - 1) * space_y) / 2
    shapes = []
    for layer, (grow_x, grow_y), (shift_x, shift_y) in (
            (bottom, (bottom_x, bottom_y), offsets[0:2]), (cut, (0, 0), (0, 0)), (top, (top_x, top_y), offsets[2:4])):
        shapes.append((layer, tuple(round(v * dbu) for v in (
            origin_x + shift_x - half_width - grow_x, origin_y + shift_y - half_height - grow_y,
            origin_x + shift_x + half_width + grow_x, origin_y + shift_y + half_height + grow_y))))
    return shapes


# ----------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------

class Lef:
    """Layers and vias of a technology LEF, and macros of any LEF."""

    def __init__(self, dbu):
        self.dbu = dbu
        self.layers = []
        self.types = {}
        self.widths = {}
        self.vias = {}
        self.macros = {}

    def um(self, text):
        return round(float(text) * self.dbu)

    def read(self, path):
        text = re.sub(r"#[^\n]*", "", Path(path).read_text())
        tokens = TOKEN.findall(text)
        position = 0
        while position < len(tokens):
            word = tokens[position]
            if word in NAMED_BLOCKS:
                name = tokens[position + 1]
                end = self.block_end(tokens, position + 2, name)
                body = tokens[position + 2:end]
                if word == "LAYER":
                    self.layer(name, body)
                elif word == "VIA":
                    self.vias[name] = self.via(body)
                elif word == "MACRO":
                    self.macros[name] = self.macro(name, body)
                position = end + 2
            elif word in KEYWORD_BLOCKS:
                position = self.block_end(tokens, position + 1, word) + 2
            elif word == "BEGINEXT":
                position = tokens.index("ENDEXT", position) + 1
            elif word == "END":
                position += 2
            else:
                position = tokens.index(";", position) + 1

    @staticmethod
    def block_end(tokens, position, name):
        """Index of the END name that closes a block."""
        while position < len(tokens) - 1:
            if tokens[position] == "END" and tokens[position + 1] == name:
                return position
            position += 1
        raise ValueError(f"{name} has no END")

    @staticmethod
    def statements(body):
        statement = []
        for word in body:
            if word == ";":
                yield statement
                statement = []
            else:
                statement.append(word)

    def layer(self, name, body):
        self.layers.append(name)
        for statement in self.statements(body):
            if statement[:1] == ["TYPE"]:
                self.types[name] = statement[1]
            elif statement[:1] == ["WIDTH"] and len(statement) == 2 and name not in self.widths:
                self.widths[name] = self.um(statement[1])

    def via(self, body):
        while body and body[0].upper() in ("DEFAULT", "GENERATED"):
            body = body[1:]
        shapes = []
        rule = {}
        layer = None
        for statement in self.statements(body):
            keyword, values = statement[0], statement[1:]
            if values[:1] == ["MASK"]:
                values = values[2:]
            if keyword == "LAYER":
                layer = values[0]
            elif keyword == "RECT":
                shapes.append((layer, tuple(self.um(v) for v in values[:4])))
            elif keyword == "POLYGON":
                points = [(self.um(values[i]), self.um(values[i + 1])) for i in range(0, len(values), 2)]
                shapes.extend((layer, rect) for rect in polygon_rects(points))
            elif keyword in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ORIGIN", "OFFSET"):
                rule[keyword] = tuple(float(v) for v in values)
            elif keyword == "ROWCOL":
                rule["ROWCOL"] = (int(values[0]), int(values[1]))
            elif keyword == "LAYERS":
                rule["LAYERS"] = tuple(values[:3])
            elif keyword == "PATTERN":
                raise ValueError("via cut PATTERN is not read")
        if rule:
            shapes.extend(via_rule_shapes(rule, self.dbu))
        return shapes

    def shape(self, macro_name, statement, layer, target):
        keyword, values = statement[0], statement[1:]
        if values[:1] == ["ITERATE"]:
            raise ValueError(f"MACRO {macro_name}: ITERATE is not read")
        if values[:1] == ["MASK"]:
            values = values[2:]
        if keyword == "RECT":
            target.append((layer, tuple(self.um(v) for v in values[:4])))
        elif keyword == "POLYGON":
            points = [(self.um(values[i]), self.um(values[i + 1])) for i in range(0, len(values), 2)]
            target.extend((layer, rect) for rect in polygon_rects(points))
        elif keyword == "VIA":
            origin = (self.um(values[0]), self.um(values[1]))
            if values[2] not in self.vias:
                raise ValueError(f"MACRO {macro_name}: via {values[2]} is not defined")
            target.extend((via_layer, place(rect, origin)) for via_layer, rect in self.vias[values[2]])

    def macro(self, name, body):
        macro = {"size": None, "pins": {}, "obstructions": []}
        state = "macro"
        pin = None
        layer = None
        position = 0
        while position < len(body):
            word = body[position]
            if state == "macro" and word == "PIN":
                pin = body[position + 1]
                macro["pins"][pin] = []
                state = "pin"
                position += 2
                continue
            if state == "macro" and word == "OBS" or state == "pin" and word == "PORT":
                state = "obs" if word == "OBS" else "port"
                layer = None
                position += 1
                continue
            if word == "END":
                if state == "macro":
                    raise ValueError(f"MACRO {name}: END {body[position + 1]} out of place")
                if state == "pin":
                    state = "macro"
                    position += 2
                else:
                    state = "macro" if state == "obs" else "pin"
                    position += 1
                continue
            end = body.index(";", position)
            statement = body[position:end]
            position = end + 1
            if state == "macro":
                if statement[0] == "SIZE":
                    macro["size"] = (self.um(statement[1]), self.um(statement[3]))
                elif statement[0] == "DENSITY":
                    raise ValueError(f"MACRO {name}: DENSITY is not read")
            elif state in ("port", "obs"):
                if statement[0] == "LAYER":
                    layer = statement[1]
                elif statement[0] in ("RECT", "POLYGON", "VIA"):
                    target = macro["obstructions"] if state == "obs" else macro["pins"][pin]
                    self.shape(name, statement, layer, target)
        if macro["size"] is None:
            raise ValueError(f"MACRO {name} has no SIZE")
        return macro


NAMED_BLOCKS = {"LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE", "ARRAY"}
KEYWORD_BLOCKS = {"UNITS", "PROPERTYDEFINITIONS", "SPACING", "IRDROP", "NOISETABLE", "CORRECTIONTABLE"}


# ----------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------

class Def:
    """The parts of a routed DEF that can reach into the keep-out."""

    def __init__(self, path, lef):
        self.lef = lef
        self.dbu = None
        self.die = None
        self.vias = {}
        self.rules = {}
        self.components = []
        self.unplaced = []
        self.pins = []
        self.blockages = []
        self.special = []
        self.wires = []
        self.sections = set()
        self.read(path)

    def statements(self, path):
        section = None
        statement = []
        with open(path) as source:
            for line in source:
                if line.lstrip().startswith("#"):
                    continue
                for token in TOKEN.findall(line):
                    if not statement and token == "END":
                        statement = ["END"]
                        continue
                    if statement == ["END"]:
                        if token == section:
                            self.sections.add(section)
                            section = None
                        elif token == "DESIGN" and section is None:
                            self.sections.add(token)
                        else:
                            raise ValueError(f"END {token} inside {section}")
                        statement = []
                        continue
                    if token == ";":
                        if section is None and statement and statement[0] in SECTIONS:
                            section = statement[0]
                        else:
                            yield section, statement
                        statement = []
                    else:
                        statement.append(token)
        if section or statement:
            raise ValueError(f"DEF ends inside {section or ' '.join(statement[:3])}")

    def read(self, path):
        handlers = {"VIAS": self.via, "NONDEFAULTRULES": self.rule, "COMPONENTS": self.component, "PINS": self.pin,
                    "BLOCKAGES": self.blockage, "SPECIALNETS": self.special_net, "NETS": self.net, "FILLS": self.fill}
        for section, words in self.statements(path):
            if section is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    self.dbu = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    points = self.points(words[1:])
                    xs, ys = [p[0] for p in points], [p[1] for p in points]
                    self.die = (min(xs), min(ys), max(xs), max(ys))
            elif section in handlers:
                if words[:1] != ["-"]:
                    raise ValueError(f"{section}: statement {' '.join(words[:4])} does not begin with -")
                handlers[section](words[1:])
        if self.die is None or self.dbu is None:
            raise ValueError("no DIEAREA or UNITS")
        missing = {"COMPONENTS", "PINS", "SPECIALNETS", "NETS", "DESIGN"} - self.sections
        if missing:
            raise ValueError(f"no {', '.join(sorted(missing))} section")

    @staticmethod
    def points(words, previous=None):
        """Points in parentheses, * taking the previous coordinate."""
        points = []
        position = 0
        while position < len(words):
            if words[position] != "(":
                break
            end = words.index(")", position)
            values = words[position + 1:end]
            last = points[-1] if points else previous
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            position = end + 1
        return points

    def layer_of(self, name):
        if name not in self.lef.types:
            raise ValueError(f"layer {name} is not in the technology LEF")
        return name

    def via_shapes(self, name):
        if name in self.vias:
            return self.vias[name]
        if name in self.lef.vias:
            return self.lef.vias[name]
        raise ValueError(f"via {name} is not defined")

    def via(self, words):
        name = words[0]
        shapes = []
        rule = {}
        options = " ".join(words[1:]).split("+")
        for option in options:
            parts = option.split()
            if not parts:
                continue
            if parts[0] == "RECT":
                layer = self.layer_of(parts[1])
                values = [v for v in parts[2:] if v not in "()"]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                shapes.append((layer, tuple(int(v) for v in values[:4])))
            elif parts[0] == "POLYGON":
                layer = self.layer_of(parts[1])
                values = [v for v in parts[2:] if v not in "()"]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                points = [(int(values[i]), int(values[i + 1])) for i in range(0, len(values), 2)]
                shapes.extend((layer, rect) for rect in polygon_rects(points))
            elif parts[0] in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ORIGIN", "OFFSET"):
                rule[parts[0]] = tuple(int(v) / self.dbu for v in parts[1:])
            elif parts[0] == "ROWCOL":
                rule["ROWCOL"] = (int(parts[1]), int(parts[2]))
            elif parts[0] == "LAYERS":
                rule["LAYERS"] = tuple(self.layer_of(layer) for layer in parts[1:4])
            elif parts[0] == "PATTERN":
                raise ValueError(f"via {name}: cut PATTERN is not read")
        if rule:
            shapes.extend(via_rule_shapes(rule, self.dbu))
        if not shapes:
            raise ValueError(f"via {name} has no shapes")
        self.vias[name] = shapes

    def rule(self, words):
        widths = {}
        parts = " ".join(words[1:]).split("+")
        for part in parts:
            items = part.split()
            if items[:1] == ["LAYER"] and "WIDTH" in items:
                widths[items[1]] = int(items[items.index("WIDTH") + 1])
        self.rules[words[0]] = widths

    def component(self, words):
        name, master = words[0], words[1]
        if master not in self.lef.macros:
            raise ValueError(f"component {name}: master {master} is not in the LEFs")
        for position, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[position - 1] == "+":
                x, y = self.points(words[position + 1:])[0]
                orient = words[position + 5]
                width, height = self.lef.macros[master]["size"]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                self.components.append((name, master, (x, y, x + width, y + height)))
                return
        self.unplaced.append(name)

    def pin(self, words):
        name = words[0]
        ports = [{"shapes": [], "origin": None, "orient": "N"}]
        options = self.options(words[1:])
        for keyword, values in options:
            if keyword == "PORT":
                if ports[-1]["shapes"] or ports[-1]["origin"]:
                    ports.append({"shapes": [], "origin": None, "orient": "N"})
            elif keyword in ("LAYER", "POLYGON"):
                layer = self.layer_of(values[0])
                position = 1
                while values[position] != "(":
                    position += 2
                points = self.points(values[position:])
                if keyword == "LAYER":
                    ports[-1]["shapes"].append((layer, points[0] + points[1]))
                else:
                    ports[-1]["shapes"].extend((layer, rect) for rect in polygon_rects(points))
            elif keyword == "VIA":
                position = 1
                while values[position] != "(":
                    position += 2
                origin = self.points(values[position:])[0]
                ports[-1]["shapes"].extend((layer, place(rect, origin)) for layer, rect in self.via_shapes(values[0]))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                ports[-1]["origin"] = self.points(values)[0]
                ports[-1]["orient"] = values[4]
        for port in ports:
            if port["shapes"] and port["origin"] is None:
                raise ValueError(f"pin {name} has shapes but no placement")
            for layer, rect in port["shapes"]:
                self.pins.append((name, layer, place(rect, port["origin"], port["orient"])))

    @staticmethod
    def options(words):
        """(keyword, values) for each + option."""
        options = []
        for word in words:
            if word == "+":
                options.append(None)
            elif options and options[-1] is None:
                options[-1] = (word, [])
            elif options:
                options[-1][1].append(word)
        return [option for option in options if option]

    def blockage(self, words):
        kind = words[0]
        layer = words[1] if kind == "LAYER" else None
        soft = "SOFT" in words or "PARTIAL" in words
        rects = []
        position = 0
        while position < len(words):
            if words[position] == "RECT":
                points = self.points(words[position + 1:])
                rects.append(points[0] + points[1])
            elif words[position] == "POLYGON":
                rects.extend(polygon_rects(self.points(words[position + 1:])))
            position += 1
        self.blockages.append((kind, layer, soft, rects))

    def fill(self, words):
        if words[0] == "LAYER":
            layer = self.layer_of(words[1])
            position = 2
            while position < len(words):
                if words[position] == "RECT":
                    points = self.points(words[position + 1:])
                    self.wires.append(("FILL", layer, points[0] + points[1]))
                elif words[position] == "POLYGON":
                    for rect in polygon_rects(self.points(words[position + 1:])):
                        self.wires.append(("FILL", layer, rect))
                position += 1
        elif words[0] == "VIA":
            start = words.index("(")
            for origin in self.points(words[start:]):
                for layer, rect in self.via_shapes(words[1]):
                    self.wires.append(("FILL", layer, place(rect, origin)))
        else:
            raise ValueError(f"FILLS: {words[0]} is not read")

    # Wiring

    def special_net(self, words):
        name = words[0]
        position = self.next_option(words, self.after_connections(words))
        while position < len(words):
            keyword = words[position + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                start = position + 3 if keyword == "SHIELD" else position + 2
                position = self.wiring(name, words, start, special=True, target=self.special)
            elif keyword == "RECT":
                layer = self.layer_of(words[position + 2])
                offset = position + 3
                if words[offset] == "+":
                    offset += 3
                points = self.points(words[offset:])
                self.special.append((name, layer, points[0] + points[1]))
                position = self.next_option(words, offset)
            elif keyword == "POLYGON":
                layer = self.layer_of(words[position + 2])
                offset = position + 3
                if words[offset] == "+":
                    offset += 3
                for rect in polygon_rects(self.points(words[offset:])):
                    self.special.append((name, layer, rect))
                position = self.next_option(words, offset)
            elif keyword == "VIA":
                via = words[position + 2]
                offset = position + 3
                if words[offset] == "+":
                    offset += 3
                orient = "N"
                if words[offset] in ORIENTS:
                    orient = words[offset]
                    offset += 1
                for origin in self.points(words[offset:]):
                    for layer, rect in self.via_shapes(via):
                        self.special.append((name, layer, place(rect, origin, orient)))
                position = self.next_option(words, offset)
            else:
                position = self.next_option(words, position + 1)

    def net(self, words):
        name = words[0]
        rule = None
        if "NONDEFAULTRULE" in words:
            rule = words[words.index("NONDEFAULTRULE") + 1]
            if rule not in self.rules:
                raise ValueError(f"net {name}: rule {rule} is not defined")
        position = self.next_option(words, self.after_connections(words))
        while position < len(words):
            keyword = words[position + 1]
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                position = self.wiring(name, words, position + 2, special=False, target=self.wires, rule=rule)
            elif keyword == "SUBNET":
                offset = position + 3
                while offset < len(words) and words[offset] == "(":
                    offset = words.index(")", offset) + 1
                if offset < len(words) and words[offset] == "NONDEFAULTRULE":
                    offset += 2
                if offset < len(words) and words[offset] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    position = self.wiring(name, words, offset + 1, special=False, target=self.wires, rule=rule)
                else:
                    position = self.next_option(words, offset)
            elif keyword == "VPIN":
                offset = position + 3
                layer = None
                if words[offset] == "LAYER":
                    layer = self.layer_of(words[offset + 1])
                    offset += 2
                points = self.points(words[offset:])
                offset += 8
                origin, orient = (0, 0), "N"
                if offset < len(words) and words[offset] in ("PLACED", "FIXED", "COVER"):
                    origin = self.points(words[offset + 1:])[0]
                    orient = words[offset + 5]
                if layer is None:
                    raise ValueError(f"net {name}: virtual pin without a layer")
                self.wires.append((name, layer, place(points[0] + points[1], origin, orient)))
                position = self.next_option(words, offset)
            else:
                position = self.next_option(words, position + 1)

    @staticmethod
    def after_connections(words):
        position = 1
        while position < len(words) and words[position] == "(":
            position = words.index(")", position) + 1
        return position

    @staticmethod
    def next_option(words, position):
        while position < len(words) and words[position] != "+":
            position += 1
        return position

    def width(self, layer, special_width, rule):
        if special_width is not None:
            return special_width
        if rule and layer in self.rules[rule]:
            return self.rules[rule][layer]
        if layer not in self.lef.widths:
            raise ValueError(f"layer {layer} has no WIDTH")
        return self.lef.widths[layer]

    def wiring(self, name, words, position, special, target, rule=None):
        """Shapes of one wiring statement up to the next + option."""
        while True:
            layer = self.layer_of(words[position])
            position += 1
            width = None
            if special:
                width = int(words[position])
                position += 1
            while position < len(words) and words[position] in ("TAPER", "TAPERRULE", "STYLE", "+"):
                if words[position] == "TAPER":
                    position += 1
                elif words[position] == "+" and words[position + 1] in ("SHAPE", "MASK"):
                    position += 3
                elif words[position] == "+" and words[position + 1] == "STYLE" or words[position] == "STYLE":
                    raise ValueError(f"net {name}: wire STYLE is not read")
                elif words[position] == "TAPERRULE":
                    raise ValueError(f"net {name}: TAPERRULE is not read")
                else:
                    break
            previous = None
            while position < len(words) and words[position] not in ("NEW", "+"):
                word = words[position]
                if word == "(":
                    end = words.index(")", position)
                    values = words[position + 1:end]
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    wire_width = self.width(layer, width, rule)
                    default = 0 if special else wire_width // 2
                    extension = int(values[2]) if len(values) > 2 else default
                    current = (x, y, extension)
                    if previous is not None:
                        target.append((name, layer, self.segment(previous, current, wire_width, name)))
                    previous = current
                    position = end + 1
                elif word == "MASK":
                    position += 2
                elif word == "RECT":
                    end = words.index(")", position)
                    delta = [int(v) for v in words[position + 2:end]]
                    target.append((name, layer, (previous[0] + delta[0], previous[1] + delta[1],
                                                 previous[0] + delta[2], previous[1] + delta[3])))
                    position = end + 1
                elif word == "VIRTUAL":
                    end = words.index(")", position)
                    values = words[position + 2:end]
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    previous = (x, y, 0 if special else self.width(layer, width, rule) // 2)
                    position = end + 1
                else:
                    shapes = self.via_shapes(word)
                    position += 1
                    orient = "N"
                    if position < len(words) and words[position] in ORIENTS:
                        orient = words[position]
                        position += 1
                    columns, rows, step_x, step_y = 1, 1, 0, 0
                    if position < len(words) and words[position] == "DO":
                        columns, rows = int(words[position + 1]), int(words[position + 3])
                        step_x, step_y = int(words[position + 5]), int(words[position + 6])
                        position += 7
                    if previous is None:
                        raise ValueError(f"net {name}: via {word} without a point")
                    for column in range(columns):
                        for row in range(rows):
                            origin = (previous[0] + column * step_x, previous[1] + row * step_y)
                            target.extend((name, via_layer, place(rect, origin, orient)) for via_layer, rect in shapes)
                    via_layers = [via_layer for via_layer, _ in shapes if self.lef.types.get(via_layer) == "ROUTING"]
                    others = [via_layer for via_layer in via_layers if via_layer != layer]
                    if others:
                        layer = others[0]
            if position < len(words) and words[position] == "NEW":
                position += 1
                continue
            return position

    @staticmethod
    def segment(start, end, width, name):
        half = width // 2
        if start[0] == end[0] and start[1] == end[1]:
            return (start[0] - start[2], start[1] - half, start[0] + start[2], start[1] + half)
        if start[1] == end[1]:
            low, high = (start, end) if start[0] < end[0] else (end, start)
            return (low[0] - low[2], start[1] - half, high[0] + high[2], start[1] + half)
        if start[0] == end[0]:
            low, high = (start, end) if start[1] < end[1] else (end, start)
            return (start[0] - half, low[1] - low[2], start[0] + half, high[1] + high[2])
        raise ValueError(f"net {name}: diagonal wire")


def def_units(path):
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
            if match:
                return int(match.group(1))
            if re.match(r"\s*(COMPONENTS|NETS)\b", line):
                break
    raise ValueError(f"no UNITS in {path}")


SECTIONS = {"VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "FILLS", "REGIONS",
            "GROUPS", "SCANCHAINS", "PROPERTYDEFINITIONS", "STYLES", "PINPROPERTIES", "SLOTS", "COMPONENTMASKSHIFT"}


# ----------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the macro's abstract")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed layout")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", action="append", default=[], help="LEFs of the layout's masters")
    parser.add_argument("--macro", default="annex_sdd")
    parser.add_argument("--keepout", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--closed", default="M6-M9", help="routing layers obstructed over the keep-out")
    arguments = parser.parse_args()

    try:
        dbu = def_units(arguments.def_file)
        tech = Lef(dbu)
        tech.read(arguments.tech_lef)
        for path in arguments.cell_lef:
            tech.read(path)
        bottom, top = arguments.closed.split("-")
        routing = [layer for layer in tech.layers if tech.types.get(layer) == "ROUTING"]
        closed = routing[routing.index(bottom):routing.index(top) + 1]
        first_closed = tech.layers.index(bottom)
        abstract = Lef(dbu)
        abstract.layers, abstract.types, abstract.vias = tech.layers, tech.types, tech.vias
        abstract.read(arguments.lef)
        if arguments.macro not in abstract.macros:
            raise ValueError(f"no MACRO {arguments.macro} in {arguments.lef}")
        macro = abstract.macros[arguments.macro]
        layout = Def(arguments.def_file, tech)
    except (OSError, ValueError, IndexError, KeyError, TypeError) as error:
        result(False, "keepout/inputs", f"{type(error).__name__}: {error}")
        finish()

    box = tuple(round(value * dbu) for value in arguments.keepout)

    def um(value):
        return f"{value / dbu:g}"

    def below(layer):
        return layer not in tech.layers or tech.layers.index(layer) < first_closed

    # Outline and blockage
    size = macro["size"]
    die = layout.die
    result(die == (0, 0) + size and box[2:] == die[2:] and box[0] < box[2] and box[1] < box[3], "keepout/outline",
           f"keep-out {um(box[2] - box[0])} x {um(box[3] - box[1])} um at the north-east corner, "
           f"DEF outline {um(die[2] - die[0])} x {um(die[3] - die[1])} um, LEF size {um(size[0])} x {um(size[1])} um")
    placement = [rects for kind, _, soft, rects in layout.blockages if kind == "PLACEMENT" and not soft]
    equal = [rects for rects in placement if rects == [box]]
    routing_blockages = sorted({layer for kind, layer, _, rects in layout.blockages
                                if kind == "LAYER" and any(overlaps(rect, box) for rect in rects)})
    result(len(equal) == 1, "keepout/blockage",
           f"{len(equal)} hard placement blockage equal to the keep-out among {len(placement)}, "
           f"routing blockages over it: {', '.join(routing_blockages) or 'none'}")

    # Routed layout
    inside = [name for name, _, rect in layout.components if overlaps(rect, box)]
    result(not inside and not layout.unplaced, "keepout/cells",
           f"{len(inside)} of {len(layout.components)} components inside{listed(inside)}, "
           f"{len(layout.unplaced)} unplaced{listed(layout.unplaced)}")

    inside = [f"{name} {layer}" for name, layer, rect in layout.pins if below(layer) and overlaps(rect, box)]
    result(not inside, "keepout/pins",
           f"{len(inside)} of {len(layout.pins)} pin shapes below {bottom} inside{listed(inside)}")

    inside = {}
    for name, layer, rect in layout.wires:
        if below(layer) and overlaps(rect, box):
            inside.setdefault(layer, set()).add(name)
    result(not inside, "keepout/wires",
           f"{len(layout.wires)} signal wire, via and fill shapes, inside below {bottom}: "
           + (", ".join(f"{layer} {len(names)} nets{listed(names)}" for layer, names in sorted(inside.items())) or "none"))

    inside = {}
    upper = {}
    for name, layer, rect in layout.special:
        if overlaps(rect, box):
            (inside if below(layer) else upper).setdefault(layer, []).append(name)
    result(not inside, "keepout/power",
           f"{len(layout.special)} power shapes, inside below {bottom}: "
           + (", ".join(f"{layer} {len(names)}" for layer, names in sorted(inside.items())) or "none")
           + ", at and above: " + (", ".join(f"{layer} {len(names)}" for layer, names in
                                      sorted(upper.items(), key=lambda item: tech.layers.index(item[0]))) or "none"))

    # Abstract
    inside = sorted({layer for layer, rect in macro["obstructions"] if below(layer) and overlaps(rect, box)})
    result(not inside, "keepout/lef_obstructions",
           f"obstructions below {bottom} inside on {len(inside)} layers{listed(inside)}")

    inside = sorted({f"{pin} {layer}" for pin, shapes in macro["pins"].items()
                     for layer, rect in shapes if below(layer) and overlaps(rect, box)})
    nearest = sorted((distance(rect, box), pin, layer) for pin, shapes in macro["pins"].items()
                     for layer, rect in shapes if below(layer) and not overlaps(rect, box))[:3]
    result(not inside, "keepout/lef_pins", f"{len(inside)} pin shapes below {bottom} inside{listed(inside)}, nearest "
           + ", ".join(f"{pin} {layer} at {um(gap)} um" for gap, pin, layer in nearest))

    # The rest of the outline stays closed on the routing layers below the
    # keep-out's first closed layer, and in the footprint for placement.
    outside = subtract((0, 0) + size, box)
    kept = [layer for layer in routing if below(layer)] + ["OVERLAP"]
    opened = [layer for layer in kept if not all(covered(
        [rect for shape_layer, rect in macro["obstructions"] if shape_layer == layer], piece) for piece in outside)]
    result(not opened, "keepout/lef_outside",
           f"{len(kept) - len(opened)} of {len(kept)} layers ({', '.join(kept)}) obstructed over the whole outline "
           f"outside the keep-out{listed(opened)}")

    open_layers = [layer for layer in closed
                   if not covered([rect for shape_layer, rect in macro["obstructions"] if shape_layer == layer], box)]
    result(not open_layers, "keepout/lef_closed",
           f"{len(closed) - len(open_layers)} of {len(closed)} layers {bottom} to {top} obstructed over the whole "
           f"keep-out{listed(open_layers)}")
    finish()


if __name__ == "__main__":
    main()
