#!/usr/bin/env python3
# ----------------------------------------------------------------------
# crosstalk_loss.py    Loss split of the worst paths under the bound
# ----------------------------------------------------------------------

import argparse
import re
from bisect import bisect_right
from collections import defaultdict
from pathlib import Path

from crosstalk import CLASS_TITLES, CheckError, Results, table

CHECKS = {"setup": ("SS", "2", 1), "hold": ("FF", "0", -1)}
LEVEL_TITLES = {"tile": "Tile alone", "top": "Top alone", "flat": "Flat"}
CLOCK_LEVELS = ("trunk", "inner", "leaf")
CLOCK_TITLES = {"trunk": "Clock root and trunk", "inner": "Clock inner tree", "leaf": "Clock leaves"}
TILE_SCOPE = re.compile(r"^g_tile\[\d+\]\.u_tile/(.+)$")


def unescape(name):
    return name.replace("\\", "")


def signed(value, digits=1):
    return "—" if value is None else f"{value:+.{digits}f}"


# ----------------------------------------------------------------------
# Path reports
# ----------------------------------------------------------------------

STEP = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)(?: ([\^v]))?\s+(\S.*)$")
TOTAL = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time)$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$")
PIN_TEXT = re.compile(r"^(\S+) \((.+)\)$")
COLUMNS = re.compile(r"^\s*Delay\s+Time\s+Description$")

# Lines without a pin, and the part of the slack they count in when they
# stand among the required time's lines
NAMED = (
    (re.compile(r"^clock \S+ \((rise|fall) edge\)$"), "capture"),
    (re.compile(r"^clock source latency$"), "capture"),
    (re.compile(r"^clock network delay \((ideal|propagated)\)$"), "capture"),
    (re.compile(r"^clock reconvergence pessimism$"), "crpr"),
    (re.compile(r"^clock uncertainty$"), "check"),
    (re.compile(r"^inter-clock uncertainty$"), "check"),
    (re.compile(r"^library (setup|hold|recovery|removal) time$"), "check"),
    (re.compile(r"^clock gating (setup|hold) time$"), "check"),
    (re.compile(r"^(input|output) external delay$"), "check"),
    (re.compile(r"^(max|min)_delay$"), "check"),
)


class Step:
    def __init__(self, increment, time, mark, text):
        self.increment = increment
        self.time = time
        self.transition = {"^": "rise", "v": "fall", None: None}[mark]
        self.pin = None
        self.cell = None
        self.named = None
        for pattern, part in NAMED:
            if pattern.match(text):
                self.named = part
                self.text = text
                return
        match = PIN_TEXT.match(text)
        if mark is None or not match:
            raise ValueError(text)
        self.pin, self.cell = match.groups()
        self.text = text

    def instance(self):
        return self.pin.rsplit("/", 1)[0] if self.cell not in ("in", "out") and "/" in self.pin else None


class PathReport:
    def __init__(self):
        self.start = None
        self.start_port = False
        self.end = None
        self.end_port = False
        self.group = None
        self.kind = None
        self.arrival = []
        self.required = []
        self.arrival_time = None
        self.required_time = None
        self.slack = None

    # The data path begins after the launching register's clock pin, or at
    # the input port that starts it
    def split(self):
        pins = [index for index, step in enumerate(self.arrival) if step.pin is not None]
        for index in pins:
            step = self.arrival[index]
            if self.start_port and step.pin == self.start and step.cell == "in":
                return index
            if not self.start_port and step.instance() == self.start:
                return index + 1
        raise CheckError("paths", f"no start of the data path from {self.start} to {self.end}")

    def data_pins(self):
        return [(step.transition, step.pin) for step in self.arrival[self.split():] if step.pin is not None]

    # A path can begin at a time of its own (a port under a delay that
    # ignores the clock latency), which counts with its first part.
    @staticmethod
    def base(steps):
        return steps[0].time - steps[0].increment if steps else 0.0

    def parts(self):
        start = self.split()
        sums = {"launch": self.base(self.arrival), "data": 0.0, "capture": self.base(self.required),
                "crpr": 0.0, "check": 0.0}
        for index, step in enumerate(self.arrival):
            sums["launch" if index < start else "data"] += step.increment
        for step in self.required:
            sums["capture" if step.named is None else step.named] += step.increment
        return sums


def read_paths(path, marked):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError("paths", f"cannot read {path}: {error}") from None
    found = {} if marked else []
    current = None
    state = "outside"
    mark = None
    for number, line in enumerate(lines, 1):
        def unread():
            return CheckError("paths", f"{path} line {number} unread: {line.strip()[:100]}")

        stripped = line.strip()
        try:
            if state == "outside":
                if not stripped:
                    continue
                if marked and re.fullmatch(r"Path \d+", stripped):
                    mark = int(stripped.split()[1])
                    if mark in found:
                        raise unread()
                    found[mark] = []
                    continue
                if stripped == "No paths found.":
                    continue
                match = re.match(r"^Startpoint: (\S+)(?: \((.+)\))?$", stripped)
                if not match:
                    raise unread()
                current = PathReport()
                current.start = match.group(1)
                current.start_port = bool(match.group(2) and match.group(2).startswith("input port"))
                state = "head"
            elif state == "head":
                if stripped.startswith("Endpoint: "):
                    current.end = stripped.split()[1]
                    current.end_port = "(output port" in stripped
                elif stripped.startswith("Path Group: "):
                    current.group = stripped[len("Path Group: "):]
                elif stripped.startswith("Path Type: "):
                    current.kind = stripped.split()[2]
                elif COLUMNS.match(line):
                    state = "rule"
                elif not stripped or re.fullmatch(r"\(.+\)", stripped):
                    continue
                else:
                    raise unread()
            elif state == "rule":
                if not re.fullmatch(r"-+", stripped):
                    raise unread()
                state = "arrival"
            elif state in ("arrival", "required"):
                total = TOTAL.match(line)
                if total:
                    value = float(total.group(1))
                    if state == "arrival":
                        current.arrival_time = value
                        state = "gap"
                    else:
                        current.required_time = value
                        state = "summary"
                    continue
                step = STEP.match(line)
                if not step:
                    raise unread()
                entry = Step(float(step.group(1)), float(step.group(2)), step.group(3), step.group(4))
                (current.arrival if state == "arrival" else current.required).append(entry)
            elif state == "gap":
                if stripped:
                    raise unread()
                state = "required"
            elif state == "summary":
                slack = SLACK.match(line)
                if slack:
                    current.slack = float(slack.group(1))
                    if marked:
                        if mark is None:
                            raise unread()
                        found[mark].append(current)
                    else:
                        found.append(current)
                    current = None
                    state = "outside"
                elif not (re.fullmatch(r"-+", stripped) or TOTAL.match(line)):
                    raise unread()
        except ValueError:
            raise unread() from None
    if state != "outside":
        raise CheckError("paths", f"{path} ends inside a path report")
    return found


def check_sums(path, report):
    for steps, total, name in ((report.arrival, report.arrival_time, "arrival"),
                               (report.required, report.required_time, "required")):
        added = PathReport.base(steps) + sum(step.increment for step in steps)
        if total is None or abs(added - total) > 0.002 * len(steps) + 0.01:
            raise CheckError("paths", f"{path}: {name} steps of {report.start} to {report.end} "
                                      f"add to {added:.4f}, not {total}")


# ----------------------------------------------------------------------
# Selection of the worst paths
# ----------------------------------------------------------------------

def select(arguments, results):
    reports = read_paths(arguments.paths, marked=False)
    if not reports:
        raise CheckError("select", f"{arguments.paths} holds no path")
    for report in reports:
        check_sums(arguments.paths, report)
    worst = sorted(reports, key=lambda report: report.slack)[:arguments.count]
    lines = []
    for number, report in enumerate(worst, 1):
        pins = report.data_pins()
        if report.start_port:
            pins = pins[1:]
            fields = ["path", str(number), "port", report.start]
        else:
            fields = ["path", str(number), "instance", report.start]
        if not pins:
            raise CheckError("select", f"path {number} from {report.start} has no pin after its startpoint")
        for transition, pin in pins:
            fields += [transition, pin]
        lines.append("\t".join(fields))
    Path(arguments.spec).write_text("\n".join(lines) + "\n")
    results.add(len(worst) == arguments.count, "crosstalk/loss/select",
                f"{len(worst)} of {len(reports)} reported paths kept, {arguments.count} asked for, "
                f"slack {worst[0].slack:+.2f} to {worst[-1].slack:+.2f} ps")


# ----------------------------------------------------------------------
# Session tables: classes, nets of pins, clock tree levels
# ----------------------------------------------------------------------

def read_classes(path):
    classes = {}
    try:
        stream = open(path)
    except OSError as error:
        raise CheckError("tables", f"cannot read {path}: {error}") from None
    head = None
    with stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "session":
                head = fields[1:5]
            elif fields[0] == "net":
                classes[fields[3]] = fields[1]
    if head is None:
        raise CheckError("tables", f"{path} has no session line")
    return head, classes


def read_nets(path, pins, tree):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError("tables", f"cannot read {path}: {error}") from None
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "pin" and len(fields) == 3:
            pins[fields[1]] = fields[2]
        elif fields[0] == "tree" and len(fields) >= 7:
            tree[fields[1]] = {"class": fields[2], "depth": int(fields[3]), "gated": fields[4] == "1",
                               "leaf": fields[5] == "1", "nets": fields[6:]}
        else:
            raise CheckError("tables", f"{path} line {number} unread: {line[:100]}")


def clock_level(entry):
    if entry["leaf"]:
        return "leaf"
    return "inner" if entry["gated"] else "trunk"


# ----------------------------------------------------------------------
# Routed layout and parasitics
# ----------------------------------------------------------------------

def read_lef_widths(path):
    widths = {}
    layer = None
    try:
        stream = open(path)
    except OSError as error:
        raise CheckError("layout", f"cannot read {path}: {error}") from None
    with stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer and len(words) >= 2 and words[0] == "WIDTH" and layer not in widths:
                widths[layer] = float(words[1])
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
                layer = None
    if not widths:
        raise CheckError("layout", f"{path} gives no layer width")
    return widths


class Layout:
    """Wires of every net of one routed DEF, by layer, and the run length
    of each net beside other nets' wires on the same layer."""

    ATTRIBUTES = ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN",
                  "ESTCAP", "FIXEDBUMP", "FREQUENCY", "SHIELDNET", "NOSHIELD")

    def __init__(self, path, widths):
        self.path = path
        self.length = defaultdict(lambda: defaultdict(float))
        self.beside = defaultdict(lambda: defaultdict(float))
        self.ndr = set()
        self.pitch = {}
        self.unit = None
        segments = defaultdict(lambda: defaultdict(list))
        names = []
        index_of = {}
        tracks = defaultdict(list)
        net = None
        section = False
        try:
            stream = open(path)
        except OSError as error:
            raise CheckError("layout", f"cannot read {path}: {error}") from None
        with stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if not section:
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        self.unit = float(words[3])
                    elif words[:1] == ["TRACKS"] and "STEP" in words and "LAYER" in words:
                        start, count, step = float(words[2]), int(words[4]), float(words[6])
                        for layer in words[words.index("LAYER") + 1:]:
                            if layer != ";":
                                tracks[layer, words[1]] += [start + step * index for index in range(min(count, 4))]
                    elif words[:1] == ["NETS"]:
                        section = True
                    continue
                if words[:2] == ["END", "NETS"]:
                    break
                if not words:
                    continue
                try:
                    if words[0] == "-":
                        net = unescape(words[1])
                        if net not in index_of:
                            index_of[net] = len(names)
                            names.append(net)
                        rest = words[2:]
                    else:
                        rest = words
                    if net is None:
                        raise ValueError
                    if "NONDEFAULTRULE" in rest:
                        self.ndr.add(net)
                    if rest[:2] in (["+", "ROUTED"], ["+", "FIXED"], ["+", "COVER"]):
                        self.route(rest[2:], net, index_of[net], segments)
                    elif rest[:1] == ["NEW"]:
                        self.route(rest[1:], net, index_of[net], segments)
                    elif rest[:1] == ["("] or rest[:1] == ["+"] or rest == [";"]:
                        self.attributes(rest)
                    else:
                        raise ValueError
                except (ValueError, IndexError, TypeError):
                    raise CheckError("layout", f"{path} line {number} unread: {line.strip()[:100]}") from None
        if self.unit is None or not names:
            raise CheckError("layout", f"{path} has no distance unit or no routed net")
        # Horizontal wires sit on the Y tracks and vertical wires on the X
        # tracks. A layer can hold several track sets (M2 has one a row
        # track), so the pitch is the least gap between any two tracks.
        for (layer, axis), coordinates in tracks.items():
            coordinates = sorted(set(coordinates))
            gaps = [after - before for before, after in zip(coordinates, coordinates[1:]) if after > before]
            if gaps:
                self.pitch["h" if axis == "Y" else "v", layer] = min(gaps)
        self.names = names
        self.known = set(index_of)
        self.couple(segments, widths)

    def attributes(self, words):
        position = 0
        while position < len(words):
            word = words[position]
            if word == "(":
                position = words.index(")", position) + 1
            elif word == "+":
                if words[position + 1] not in self.ATTRIBUTES:
                    raise ValueError
                position += 2
            elif word == ";":
                position += 1
            else:
                position += 1

    def route(self, words, net, index, segments):
        layer = words[0]
        position = 1
        points = []
        while position < len(words):
            word = words[position]
            if word in ("TAPER", ";"):
                position += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                position += 2
            elif word == "RECT":
                position = words.index(")", position) + 1
            elif word == "VIRTUAL":
                position = words.index(")", position) + 1
                points = []
            elif word == "(":
                end = words.index(")", position)
                values = words[position + 1:end]
                if len(values) not in (2, 3):
                    raise ValueError
                previous = points[-1] if points else None
                x = previous[0] if values[0] == "*" else float(values[0])
                y = previous[1] if values[1] == "*" else float(values[1])
                points.append((x, y))
                position = end + 1
            elif word == "+":
                break
            else:
                position += 1
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if y1 == y2 and x1 != x2:
                segments[layer]["h", y1].append((min(x1, x2), max(x1, x2), index))
                self.length[net][layer] += abs(x2 - x1) / self.unit
            elif x1 == x2 and y1 != y2:
                segments[layer]["v", x1].append((min(y1, y2), max(y1, y2), index))
                self.length[net][layer] += abs(y2 - y1) / self.unit
            elif (x1, y1) != (x2, y2):
                raise ValueError

    # Run length beside another net's wire within two pitches, weighted by
    # the minimum spacing over the spacing, since lateral coupling falls
    # about as the inverse of the gap. Wires further off are not counted.
    def couple(self, segments, widths):
        for layer, tracks in segments.items():
            for direction in ("h", "v"):
                if not any(kind == direction for kind, coordinate in tracks):
                    continue
                if (direction, layer) not in self.pitch or layer not in widths:
                    raise CheckError("layout", f"{self.path}: no track pitch or width of layer {layer}")
                pitch = self.pitch[direction, layer]
                width = widths[layer] * self.unit
                least = pitch - width
                coordinates = sorted(coordinate for kind, coordinate in tracks if kind == direction)
                merged = {coordinate: self.merge(tracks[direction, coordinate]) for coordinate in coordinates}
                for position, coordinate in enumerate(coordinates):
                    last = bisect_right(coordinates, coordinate + 2 * pitch + 0.5)
                    for other in coordinates[position + 1:last]:
                        gap = other - coordinate - width
                        if gap <= 0:
                            continue
                        self.overlap(merged[coordinate], merged[other], layer, min(least / gap, 2.0))

    @staticmethod
    def merge(intervals):
        intervals.sort()
        merged = []
        for low, high, index in intervals:
            if merged and merged[-1][2] == index and low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high, index])
        return merged

    def overlap(self, first, second, layer, weight):
        i = j = 0
        while i < len(first) and j < len(second):
            low = max(first[i][0], second[j][0])
            high = min(first[i][1], second[j][1])
            if high > low and first[i][2] != second[j][2]:
                run = (high - low) / self.unit * weight
                self.beside[self.names[first[i][2]]][layer] += run
                self.beside[self.names[second[j][2]]][layer] += run
            if first[i][1] < second[j][1]:
                i += 1
            else:
                j += 1


def read_spef(path):
    nets = {}
    names = {}
    unit = None
    section = None
    net = None
    try:
        stream = open(path)
    except OSError as error:
        raise CheckError("parasitics", f"cannot read {path}: {error}") from None
    with stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*C_UNIT":
                scale = {"PF": 1e3, "FF": 1.0}.get(words[2].upper())
                if scale is None:
                    raise CheckError("parasitics", f"{path}: unknown capacitance unit {words[2]}")
                unit = float(words[1]) * scale
            elif head == "*NAME_MAP":
                section = "map"
            elif head == "*D_NET":
                if unit is None:
                    raise CheckError("parasitics", f"{path}: no *C_UNIT before the first net")
                net = unescape(names.get(words[1], words[1]))
                nets[net] = [0.0, 0.0]
                section = None
            elif head == "*CAP":
                section = "cap"
            elif head in ("*CONN", "*RES", "*INDUC"):
                section = None
            elif head == "*END":
                net = None
                section = None
            elif section == "map" and head.startswith("*") and len(words) == 2:
                names[head] = words[1]
            elif section == "map":
                section = None
            elif section == "cap" and net is not None:
                if len(words) == 3:
                    nets[net][0] += float(words[2]) * unit
                elif len(words) == 4:
                    nets[net][1] += float(words[3]) * unit
                else:
                    raise CheckError("parasitics", f"{path}: unread capacitor of {net}: {line.strip()[:80]}")
    if not nets or not any(coupling for ground, coupling in nets.values()):
        raise CheckError("parasitics", f"{path} holds no net or no coupling capacitance")
    return nets


# Least squares by the normal equations, solved with partial pivoting;
# None where they are singular
def least_squares(rows, values):
    size = len(rows[0]) if rows else 0
    normal = [[sum(row[i] * row[j] for row in rows) for j in range(size)] +
              [sum(row[i] * value for row, value in zip(rows, values))] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(normal[row][column]))
        if abs(normal[pivot][column]) < 1e-12:
            return None
        normal[column], normal[pivot] = normal[pivot], normal[column]
        for row in range(size):
            if row != column:
                ratio = normal[row][column] / normal[column][column]
                normal[row] = [a - ratio * b for a, b in zip(normal[row], normal[column])]
    return [normal[index][size] / normal[index][index] for index in range(size)]


class Scope:
    """One level's layout and parasitics, with the coupling capacitance of
    each net split over its layers."""

    def __init__(self, name, layout, parasitics):
        self.name = name
        self.layout = layout
        self.parasitics = parasitics
        self.layers = sorted({layer for lengths in layout.length.values() for layer in lengths},
                             key=lambda layer: (len(layer), layer))
        self.fit()

    # Coupling per micron of run beside another net, fitted over every net
    # by least squares, layers whose fit goes negative dropped one by one
    def fit(self):
        rows = []
        values = []
        for net, beside in self.layout.beside.items():
            if net in self.parasitics and self.parasitics[net][1] > 0:
                rows.append([beside.get(layer, 0.0) for layer in self.layers])
                values.append(self.parasitics[net][1])
        if len(rows) < 10 * len(self.layers):
            raise CheckError("parasitics", f"{self.name}: {len(rows)} nets to fit the coupling of "
                                           f"{len(self.layers)} layers")
        active = [index for index in range(len(self.layers)) if any(row[index] for row in rows)]
        while True:
            solution = least_squares([[row[index] for index in active] for row in rows], values)
            if solution is not None and all(value > 0 for value in solution):
                break
            if solution is None:
                raise CheckError("parasitics", f"{self.name}: the coupling fit has no single solution")
            active = [index for index, value in zip(active, solution) if value > 0]
            if not active:
                raise CheckError("parasitics", f"{self.name}: no layer keeps a positive coupling in the fit")
        self.per_micron = dict.fromkeys(self.layers, 0.0)
        for index, value in zip(active, solution):
            self.per_micron[self.layers[index]] = value
        mean = sum(values) / len(values)
        residual = sum((value - sum(row[index] * weight for index, weight in zip(active, solution))) ** 2
                       for row, value in zip(rows, values))
        self.fit_nets = len(rows)
        self.fit_share = 1.0 - residual / sum((value - mean) ** 2 for value in values)

    # Coupling in fF of one net on each layer: its extracted coupling shared
    # by the fitted coupling of its runs, or by its wire length where no
    # other net runs beside it. None where the net has no wire.
    def by_layer(self, net):
        coupling = self.parasitics.get(net, (0.0, 0.0))[1]
        beside = self.layout.beside.get(net, {})
        weights = {layer: self.per_micron[layer] * run for layer, run in beside.items()}
        if sum(weights.values()) <= 0:
            weights = dict(self.layout.length.get(net, {}))
        total = sum(weights.values())
        if total <= 0:
            return None
        return {layer: coupling * weight / total for layer, weight in weights.items()}


# ----------------------------------------------------------------------
# Loss of one level and check
# ----------------------------------------------------------------------

class Level:
    def __init__(self, name, work, scopes):
        self.name = name
        self.work = Path(work)
        self.scopes = scopes
        self.pins = {}
        self.tree = {}
        self.checks = {}
        self.missing = set()

    def scope_of(self, net):
        if self.name == "tile":
            return "tile", net
        if self.name == "flat":
            match = TILE_SCOPE.match(net)
            if match:
                return "tile", match.group(1)
        return "top", net

    def physical(self, net):
        scope, local = self.scope_of(net)
        return scope, unescape(local)

    def label(self, driver, classes):
        name = classes.get(driver)
        if name == "clock":
            entry = self.tree.get(driver)
            return CLOCK_TITLES[clock_level(entry)] if entry else "Clock, level not found"
        if name is not None:
            return CLASS_TITLES[name]
        net = self.pins.get(driver)
        if net is None:
            raise CheckError("tables", f"{self.name}: no net of the driver {driver}")
        return "Tile data" if self.scope_of(net)[0] == "tile" else "Top data"

    # Layers of one stage: the coupling of the driver's net and of the net
    # at the load, at each level the stage crosses
    def stage_layers(self, driver, load):
        nets = {self.pins[pin] for pin in (driver, load) if pin is not None and pin in self.pins}
        share = defaultdict(float)
        for net in nets:
            scope, local = self.physical(net)
            if local not in self.scopes[scope].layout.known:
                self.missing.add(f"{scope}:{local}")
                continue
            layers = self.scopes[scope].by_layer(local)
            if layers:
                for layer, value in layers.items():
                    share[f"{scope} {layer}" if self.name == "flat" else layer] += value
        total = sum(share.values())
        if total <= 0:
            return {"no wire": 1.0}
        return {layer: value / total for layer, value in share.items()}

    def analyse(self, check, count):
        corner, factor, sign = CHECKS[check]
        bound_table = self.work / f"{self.name}_{check}_{factor}.tsv"
        nominal_table = self.work / f"{self.name}_{check}_1.tsv"
        head, classes = read_classes(bound_table)
        nominal_head, _ = read_classes(nominal_table)
        if head != [self.name, "func", corner, factor] or nominal_head != [self.name, "func", corner, "1"]:
            raise CheckError("tables", f"{bound_table} and {nominal_table} are of {'/'.join(head)} and "
                                       f"{'/'.join(nominal_head)}")
        for table_path in (bound_table, nominal_table):
            read_nets(table_path.with_suffix(".nets"), self.pins, self.tree)
        bound_path = bound_table.with_suffix(".rpt")
        nominal_path = nominal_table.with_suffix(".rpt")
        bound = sorted(read_paths(bound_path, marked=False), key=lambda report: report.slack)[:count]
        nominal = read_paths(nominal_path, marked=True)
        for report in bound:
            check_sums(bound_path, report)

        if not bound:
            raise CheckError("paths", f"{bound_path} holds no path")
        rows = []
        worst_stages = []
        classes_sum = defaultdict(lambda: defaultdict(float))
        layers_sum = defaultdict(lambda: defaultdict(float))
        depth_sum = defaultdict(lambda: defaultdict(float))
        stages = defaultdict(int)
        totals = defaultdict(float)
        clock_differs = 0
        for number, report in enumerate(bound, 1):
            # A path to an endpoint captured by two clocks is reported once
            # for each path group.
            candidates = [other for other in nominal.get(number, []) if other.group == report.group]
            again = min(candidates, key=lambda other: other.slack) if candidates else None
            if again is None:
                raise CheckError("paths", f"{self.name} {check}: path {number} from {report.start} to "
                                          f"{report.end} was not found again at factor 1")
            check_sums(nominal_path, again)
            if again.data_pins() != report.data_pins() or again.end != report.end:
                raise CheckError("paths", f"{self.name} {check}: path {number} at factor 1 is not the path "
                                          f"from {report.start} to {report.end}")
            if [step.pin for step in again.arrival[:again.split()]] != \
               [step.pin for step in report.arrival[:report.split()]] or \
               [step.pin for step in again.required] != [step.pin for step in report.required]:
                clock_differs += 1
            before = again.parts()
            after = report.parts()
            split = {part: sign * (after[part] - before[part]) for part in ("launch", "data")}
            split["capture"] = -sign * (after["capture"] - before["capture"])
            split["crpr"] = -sign * (after["crpr"] - before["crpr"])
            split["check"] = -sign * (after["check"] - before["check"])
            loss = again.slack - report.slack
            if abs(sum(split.values()) - loss) > 0.05:
                raise CheckError("paths", f"{self.name} {check}: path {number} parts add to "
                                          f"{sum(split.values()):.3f}, its loss is {loss:.3f} ps")
            rows.append((number, again.slack, report.slack, loss, split, report.start, report.end))
            for part, value in split.items():
                totals[part] += value
            totals["loss"] += loss

            # Each stage's change of delay, the driver's own delay and the
            # wire to its load on the path, put to the driver's class and to
            # the layers of its nets. The clock of a port's budget reaches a
            # register that the mean clock arrival picks at each factor, so
            # it is kept apart.
            stage_loss = defaultdict(float)
            order = []
            for session, weight in ((report, 1.0), (again, -1.0)):
                for part, steps in self.sections(session):
                    direction = -sign if part == "capture" else sign
                    reference = (part == "launch" and session.start_port) or (part == "capture" and session.end_port)
                    driver = None
                    previous = None
                    if part != "data":
                        base = PathReport.base(session.arrival if part == "launch" else session.required)
                        classes_sum["Clock edges and latency lines"][part] += weight * direction * base
                    for index, step in enumerate(steps):
                        value = weight * direction * step.increment
                        if step.pin is None:
                            classes_sum["Clock edges and latency lines"][part] += value
                            continue
                        output = step.cell == "in" or (part == "data" and previous is None) or \
                            (previous is not None and previous.instance() is not None
                             and previous.instance() == step.instance())
                        previous = step
                        if output:
                            driver = step.pin
                            following = steps[index + 1] if index + 1 < len(steps) else None
                            load = following.pin if following is not None and following.pin is not None else None
                        else:
                            load = step.pin
                        if driver is None:
                            raise CheckError("paths", f"{self.name} {check}: no driver ahead of {step.pin}")
                        label = "Port reference clock" if reference else self.label(driver, classes)
                        classes_sum[label][part] += value
                        if weight > 0 and not output:
                            stages[label] += 1
                        layers = {"reference clock": 1.0} if reference else self.stage_layers(driver, load)
                        for layer, fraction in layers.items():
                            layers_sum[layer][part] += value * fraction
                        entry = self.tree.get(driver)
                        if entry and classes.get(driver) == "clock" and not reference:
                            depth_sum[entry["depth"]][part] += value
                        if number == 1:
                            key = (part, driver, load if not output else None, label)
                            if key not in stage_loss:
                                order.append(key)
                            stage_loss[key] += value
            if number == 1:
                worst_stages = []
                for part, session in (("launch", report.start_port), ("capture", report.end_port)):
                    if not session:
                        continue
                    value = sum(loss for key, loss in stage_loss.items()
                                if key[0] == part and key[3] == "Port reference clock")
                    ends = []
                    for other in (again, report):
                        pins = [step.pin for name, steps in self.sections(other) if name == part
                                for step in steps if step.pin is not None]
                        ends.append(pins[-1] if pins else "—")
                    shown = ends[0] if ends[0] == ends[1] else f"{ends[0]} at factor 1, {ends[1]} under the bound"
                    worst_stages.append((part, "clock port", shown, "Port reference clock", value,
                                         {"reference clock": 1.0}))
                for part, driver, load, label in order:
                    wire_key = (part, driver, load, label)
                    if load is None or label == "Port reference clock":
                        continue
                    value = stage_loss[wire_key] + stage_loss.get((part, driver, None, label), 0.0)
                    layers = {"reference clock": 1.0} if label == "Port reference clock" else \
                        self.stage_layers(driver, load)
                    worst_stages.append((part, driver, load, label, value, layers))
                for (part, driver, load, label), value in stage_loss.items():
                    if load is None and label != "Port reference clock" and not any(row[0] == part and row[1] == driver for row in worst_stages):
                        worst_stages.append((part, driver, None, label, value, self.stage_layers(driver, None)))
        if self.missing:
            raise CheckError("layout", f"{self.name} {check}: {len(self.missing)} nets of the paths are not in the "
                                       f"routed layout: {', '.join(sorted(self.missing)[:5])}")
        self.checks[check] = {
            "worst_stages": worst_stages, "rows": rows, "classes": classes_sum, "layers": layers_sum, "depth": depth_sum, "stages": stages,
            "totals": totals, "clock_differs": clock_differs, "found": len(bound),
        }

    @staticmethod
    def sections(report):
        start = report.split()
        required = [step for step in report.required if step.named in (None, "capture")]
        return (("launch", report.arrival[:start]), ("data", report.arrival[start:]), ("capture", required))

    # Clock nets of each tree level, once for each physical net
    def clock_nets(self):
        levels = defaultdict(set)
        for driver, entry in self.tree.items():
            if entry["class"] != "clock":
                continue
            for net in entry["nets"]:
                levels[clock_level(entry)].add(self.physical(net))
        return levels


# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

def check_title(check, count):
    corner, factor, _ = CHECKS[check]
    name = "setup" if check == "setup" else "hold"
    return f"the {count} worst {name} paths at {corner}, functional mode, factor {factor} against 1"


RULES = [
    "Each stage is the driver's delay and the wire to its load on the path, and its change is put to the net "
    "that the driver drives. A cell's delay also follows the slew of its input net, which is not split off. "
    "Nets are classed as make crosstalk classes them, clock nets by their level in the tree, and nets in no "
    "class as tile or top data by where their driver's net lies.",
    "Layers: a stage's change is shared over the layers of its nets (the driver's net and, where it crosses "
    "into or out of a tile, the net at the load) in proportion to each net's coupling capacitance on each "
    "layer. A net's coupling from the parasitics is split over its layers by its run beside other nets' wires "
    "in the routed layout (same layer, within two track pitches, weighted by the minimum spacing over the "
    "spacing), each layer's run weighted by the coupling per micron fitted over all nets of that layout. A net "
    "with no run beside another is split by its wire length, and one with no wire is listed as such.",
    "Paths from an input port or to an output port count their clock from the register nearest the mean clock "
    "arrival, which the timer picks again at each factor. Those clock stages are listed as the port reference "
    "clock and left out of the tree levels and layers.",
]


def level_report(level, count):
    lines = [f"Loss split of {LEVEL_TITLES[level.name].lower()}: the slack at factor 1 minus the slack under the "
             "bound, for each of the worst paths under the bound timed again at factor 1 through the same pins "
             "and transitions. A positive figure is lost slack. The capture clock counts with its sign, so a "
             "capture clock that arrives later gains.", ""] + RULES + [""]
    for check in ("setup", "hold"):
        result = level.checks.get(check)
        if result is None:
            lines += [f"{check.capitalize()}: not analysed, see the log.", ""]
            continue
        totals = result["totals"]
        title = check_title(check, result["found"])
        lines += [f"{check.capitalize()}, {title}. Sums over the paths, in ps: loss {totals['loss']:+.1f}, launch "
                  f"clock {totals['launch']:+.1f}, capture clock {totals['capture']:+.1f}, data {totals['data']:+.1f}, "
                  f"CRPR {totals['crpr']:+.1f}, library and margins {totals['check']:+.1f}. "
                  f"{result['clock_differs']} of the paths take other clock pins at factor 1 "
                  "(input and output delays count from the register nearest the mean clock arrival).", ""]
        lines.append("Paths, worst first, in ps:")
        lines.append("")
        rows = [(number, f"{before:+.1f}", f"{after:+.1f}", f"{loss:+.1f}", signed(split["launch"]),
                 signed(split["capture"]), signed(split["data"]), signed(split["crpr"]), signed(split["check"]),
                 start, end)
                for number, before, after, loss, split, start, end in result["rows"]]
        lines += table(("Path", "Slack, 1", "Slack, bound", "Loss", "Launch", "Capture", "Data", "CRPR",
                        "Library", "Startpoint", "Endpoint"), rows)
        lines += ["", "Stages of the worst path, each the driver's delay and its wire to the load on the path, "
                  "with the layers of its nets by their share of the coupling, in ps:", ""]
        stage_rows = []
        for part, driver, load, label, value, layers in result["worst_stages"]:
            shares = sorted(layers.items(), key=lambda item: -item[1])[:3]
            stage_rows.append((part, driver, load or "—", label, signed(value),
                               ", ".join(f"{layer} {100 * share:.0f}%" for layer, share in shares)))
        lines += table(("Part", "Driver", "Load", "Class", "Loss", "Layers"), stage_rows)
        worst_layers = defaultdict(lambda: defaultdict(float))
        for part, driver, load, label, value, layers in result["worst_stages"]:
            for layer, share in layers.items():
                worst_layers[layer][part] += value * share
        lines += ["", "The worst path's loss by layer, in ps:", ""]
        lines += part_table("Layer", worst_layers, 1, per_path=False)
        lines += ["", f"Loss by net class, summed over the {result['found']} paths, in ps. Stages counts the "
                  "loads on the paths that the class drives. Lines without a pin (clock edges, source latency, "
                  "a clock latency that the report does not expand) are listed apart, and CRPR is left out, so "
                  "on the clock nets that launch and capture share, the two columns and CRPR cancel.", ""]
        lines += part_table("Class", result["classes"], result["found"], result["stages"])
        lines += ["", f"Loss by routing layer, summed over the {result['found']} paths, in ps:", ""]
        lines += part_table("Layer", result["layers"], result["found"])
        lines += ["", "Loss in the clock trees by depth in cells from the clock port, summed over the paths, in ps:",
                  ""]
        depth_rows = [(depth, signed(parts["launch"]), signed(parts["capture"]),
                       signed(parts["launch"] + parts["capture"]))
                      for depth, parts in sorted(result["depth"].items())]
        lines += table(("Depth", "Launch", "Capture", "Total"), depth_rows) if depth_rows else ["None."]
        lines.append("")
    lines += clock_tree_table(level)
    return lines


def part_table(head, sums, count, stages=None, per_path=True):
    rows = []
    total = sum(sum(parts.values()) for parts in sums.values())
    for name, parts in sorted(sums.items(), key=lambda item: -abs(sum(item[1].values()))):
        value = sum(parts.values())
        if name == "Clock edges and latency lines" and abs(value) < 0.05 and \
           all(abs(part) < 0.05 for part in parts.values()):
            continue
        row = [name]
        if stages is not None:
            row.append(stages.get(name, 0))
        row += [signed(parts.get("launch", 0.0)), signed(parts.get("capture", 0.0)), signed(parts.get("data", 0.0)),
                signed(value)] + ([signed(value / count, 2)] if per_path else []) + \
            [f"{100 * value / total:.0f}%" if total else "—"]
        rows.append(row)
    heads = [head] + (["Stages"] if stages is not None else []) + \
        ["Launch", "Capture", "Data", "Total"] + (["Per path"] if per_path else []) + ["Share"]
    return table(heads, rows)


def clock_tree_table(level):
    levels = level.clock_nets()
    lines = ["Clock tree levels: wire capacitance and its coupling share from the sign-off's parasitics (SS), "
             "nets with the tree's double-spacing rule, and wire length per layer from the routed layout. A net "
             "crossing into a tile counts once at each level. Root and trunk are the nets ahead of every clock "
             "gate that drive no register, inner nets lie behind a clock gate and drive no register, leaves "
             "drive register or SRAM clock pins.", ""]
    layers = sorted({layer for scope in level.scopes.values() for layer in scope.layers},
                    key=lambda layer: (len(layer), layer))
    rows = []
    for name in CLOCK_LEVELS:
        nets = levels.get(name, set())
        ground = coupling = 0.0
        ndr = 0
        lengths = defaultdict(float)
        missing = 0
        for scope, local in nets:
            parasitics = level.scopes[scope].parasitics.get(local)
            if parasitics is None:
                missing += 1
                continue
            ground += parasitics[0]
            coupling += parasitics[1]
            ndr += local in level.scopes[scope].layout.ndr
            for layer, length in level.scopes[scope].layout.length.get(local, {}).items():
                lengths[layer] += length
        share = coupling / (ground + coupling) if ground + coupling else None
        rows.append([CLOCK_TITLES[name], len(nets), ndr, f"{ground + coupling:.1f}", f"{coupling:.1f}",
                     "—" if share is None else f"{100 * share:.0f}%"] +
                    [f"{lengths.get(layer, 0.0):.0f}" for layer in layers])
        if missing:
            rows[-1][0] += f" ({missing} without parasitics)"
    lines += table(["Level", "Nets", "Rule", "Wire, fF", "Coupling, fF", "Share"] + [f"{layer}, um" for layer in layers],
                   rows)
    lines += ["", "Coupling per micron of run beside another net, fitted over the nets of each layout "
              "(the layer attribution above splits each net's coupling by it):", ""]
    fit_rows = []
    for name, scope in sorted(level.scopes.items()):
        fit_rows.append([name, scope.fit_nets, f"{scope.fit_share:.2f}"] +
                        [f"{1000 * scope.per_micron.get(layer, 0.0):.1f}" for layer in layers])
    lines += table(["Layout", "Nets", "R²"] + [f"{layer}, aF/um" for layer in layers], fit_rows)
    return lines


def summary(levels, count, arguments):
    lines = [f"Loss split of the {count} worst setup paths at SS (factor 2) and hold paths at FF (factor 0), "
             "against factor 1, in ps. Loss is the slack at factor 1 minus the slack under the bound, and the "
             "capture clock counts with its sign. Details are in loss_LEVEL.txt.", "",
             "Both clocks of a path take the one factor here, so the split is of the one-factor bound. The bound "
             "that make crosstalk judges also takes the capture clock beyond the common point at the other "
             "factor; that part is not split here, and the paths are chosen by their one-factor slack.", "",
             f"Read: the timing sessions in {arguments.work} (functional mode only), the routed layouts "
             f"{arguments.tile_def} and {arguments.top_def}, the SS parasitics {arguments.tile_spef} and "
             f"{arguments.top_spef}, and the wire widths of {arguments.lef}. The shift mode, the TT corner, "
             "hold at SS and setup at FF are not split.", ""]
    rows = []
    for level in levels:
        for check in ("setup", "hold"):
            result = level.checks.get(check)
            if result is None:
                rows.append((LEVEL_TITLES[level.name], check, "not analysed", "", "", "", "", "", "", "", ""))
                continue
            worst = result["rows"][0]
            totals = result["totals"]
            apart = ("Port reference clock", "Clock edges and latency lines", "reference clock")
            top = max(((name, parts) for name, parts in result["classes"].items() if name not in apart),
                      key=lambda item: sum(item[1].values()), default=("—", {}))
            layer = max(((name, parts) for name, parts in result["layers"].items() if name not in apart),
                        key=lambda item: sum(item[1].values()), default=("—", {}))
            rows.append((LEVEL_TITLES[level.name], check, f"{worst[2]:+.1f}", f"{worst[3]:+.1f}",
                         signed(worst[4]["launch"] + worst[4]["capture"] + worst[4]["crpr"]), signed(worst[4]["data"]),
                         signed(totals["launch"] + totals["capture"] + totals["crpr"]), signed(totals["data"]),
                         signed(totals["check"]), top[0], layer[0]))
    lines += table(("Level", "Check", "Worst slack", "Its loss", "Its clock", "Its data", "Clock, sum",
                    "Data, sum", "Library, sum", "Largest class", "Largest layer"), rows)
    lines += ["", "Clock is the launch and capture clock changes with CRPR, so it is the change of skew that "
              "coupling gives. The sums run over all the paths of the level and check.", ""] + RULES
    return lines


def report(arguments, results):
    widths = read_lef_widths(arguments.lef)
    wanted = set()
    for level in arguments.levels:
        wanted |= {"tile"} if level == "tile" else {"top"} if level == "top" else {"tile", "top"}
    scopes = {}
    for name in sorted(wanted):
        layout = Layout(getattr(arguments, f"{name}_def"), widths)
        parasitics = read_spef(getattr(arguments, f"{name}_spef"))
        scopes[name] = Scope(name, layout, parasitics)
        results.add(True, f"crosstalk/loss/{name}/layout",
                    f"{len(layout.names)} routed nets, coupling fitted over {scopes[name].fit_nets} nets, "
                    f"R² {scopes[name].fit_share:.2f}")
    levels = []
    for name in arguments.levels:
        level = Level(name, arguments.work, {scope: scopes[scope] for scope in
                                             (("tile",) if name == "tile" else ("top",) if name == "top"
                                              else ("tile", "top"))})
        for check in ("setup", "hold"):
            try:
                level.analyse(check, arguments.count)
            except CheckError as error:
                results.add(False, f"crosstalk/loss/{name}/{check}", str(error))
                continue
            result = level.checks[check]
            worst = result["rows"][0]
            results.add(result["found"] == arguments.count, f"crosstalk/loss/{name}/{check}",
                        f"{result['found']} paths, worst {worst[2]:+.1f} ps under the bound, loss {worst[3]:+.1f} ps "
                        f"(clock {worst[4]['launch'] + worst[4]['capture'] + worst[4]['crpr']:+.1f}, "
                        f"data {worst[4]['data']:+.1f})")
        Path(arguments.out, f"loss_{name}.txt").write_text("\n".join(level_report(level, arguments.count)) + "\n")
        levels.append(level)
    Path(arguments.out, "loss.txt").write_text("\n".join(summary(levels, arguments.count, arguments)) + "\n")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    choose = commands.add_parser("select", help="worst paths of a bound session, as a list to time again")
    choose.add_argument("--paths", required=True, help="path report of the bound session")
    choose.add_argument("--count", type=int, required=True)
    choose.add_argument("--spec", required=True)
    split = commands.add_parser("report", help="loss split of every level")
    split.add_argument("--work", required=True, help="folder of the sessions")
    split.add_argument("--levels", nargs="+", required=True, choices=("tile", "top", "flat"))
    split.add_argument("--count", type=int, required=True)
    split.add_argument("--lef", required=True, help="technology LEF, for the wire widths")
    split.add_argument("--tile-def", required=True)
    split.add_argument("--top-def", required=True)
    split.add_argument("--tile-spef", required=True, help="SS parasitics of the tile")
    split.add_argument("--top-spef", required=True, help="SS parasitics of the top")
    split.add_argument("--out", required=True, help="folder of loss_LEVEL.txt and loss.txt")
    arguments = parser.parse_args()

    results = Results()
    try:
        if arguments.command == "select":
            select(arguments, results)
        else:
            report(arguments, results)
    except CheckError as error:
        results.add(False, f"crosstalk/loss/{error.item}", str(error))
    results.finish()


if __name__ == "__main__":
    main()
