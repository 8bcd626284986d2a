#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cell_census.py    Cell counts of both levels by class
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

TILES = 8
TILE_MASTER = "sdd_tile"
ESTIMATE_TILE = 24000
ESTIMATE_TOP = 14000

# Tile pins of the broadcast and of the collection
BROADCAST_PINS = re.compile(r"^cw_")
COLLECTOR_PINS = re.compile(r"^res_")

# Scan ports, scan pins of the flops and of the tiles
SCAN_PORTS = re.compile(r"^scan_")
SCAN_PINS = {"SI", "SE", "scan_in", "scan_en", "scan_out"}

# Names that the layout flow gives the cells it adds
FEEDTHROUGH = re.compile(r"^feed_\w+_(in|out|tap|invert|delay_\d+)$")
PORT_BUFFER = re.compile(r"^((input|output)\d+|port_buffer_\w+)$")
HOLD_BUFFER = re.compile(r"^hold\d+$")
REPEATER = re.compile(r"^(rebuffer|load_slew|max_length|max_cap|wire)\d+$")
RESTRUCTURED = re.compile(r"^remap\d+$")
SPARE = re.compile(r"^spare_\d+_\d+_[a-z]+\d*$")

BUFFER_MASTER = re.compile(r"^(BUF|HB|INV|CKINV)")
GATE_MASTER = re.compile(r"^ICG")
PHYSICAL = (("fill", re.compile(r"^FILLER")), ("decap", re.compile(r"^DECAP")), ("tap", re.compile(r"^TAPCELL")))

CLASSES = (
    ("logic", "Logic"),
    ("broadcast", "Broadcast bus repeaters"),
    ("collector", "Collector bus repeaters"),
    ("sram", "SRAM input repeaters"),
    ("scan", "Scan repeaters"),
    ("repeater", "Other repeaters"),
    ("port", "Port buffers"),
    ("hold_input", "Hold buffers, input registers"),
    ("hold", "Hold buffers, other"),
    ("feedthrough", "APB feedthrough chains"),
    ("clock", "Clock tree buffers"),
    ("gate", "Clock gates"),
    ("tie", "Tie cells"),
    ("spare", "Spare cells"),
)
LEFT_OUT = (
    ("fill", "Fill cells"),
    ("decap", "Decap cells"),
    ("tap", "Tap cells"),
    ("macro", "Macros"),
)


class CensusError(Exception):
    def __init__(self, item, detail):
        super().__init__(detail)
        self.item = item


def plain(name):
    return re.sub(r"\\(.)", r"\1", name.strip())


# ----------------------------------------------------------------------
# Cell views
# ----------------------------------------------------------------------

def read_lefs(paths):
    cells = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                cells[macro] = {"class": "", "pins": {}}
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                cells[macro]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                cells[macro]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == macro:
                    macro = pin = None
    if not cells:
        raise CensusError("lef", "no MACRO in the cell views")
    return cells


def direction(cells, master, pin):
    try:
        return cells[master]["pins"][pin]
    except KeyError:
        raise CensusError("lef", f"no direction for pin {pin} of {master}") from None


# ----------------------------------------------------------------------
# Routed layout
# ----------------------------------------------------------------------

class Layout:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.masters = {}
        self.ports = {}
        self.clock_nets = set()
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = defaultdict(list)
        self.outputs = defaultdict(list)
        self.read(path)

    def read(self, path):
        section = None
        declared = {}
        statement = []
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) >= 2:
                        section = words[0]
                        declared[section] = int(words[1])
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    if statement:
                        raise CensusError("def", f"{section} of {path} ends inside a statement")
                    section = None
                    continue
                statement.append(line)
                if line.rstrip().endswith(";"):
                    self.take(section, " ".join(statement))
                    statement = []
        for section in ("COMPONENTS", "PINS", "NETS"):
            if section not in declared:
                raise CensusError("def", f"no {section} section in {path}")
        if len(self.masters) != declared["COMPONENTS"]:
            raise CensusError("def", f"{len(self.masters)} components read, {declared['COMPONENTS']} declared in {path}")

    def take(self, section, text):
        words = text.split()
        if words[0] != "-":
            raise CensusError("def", f"unread {section} statement in {self.path}: {text[:80]}")
        name = plain(words[1])
        if section == "COMPONENTS":
            if words[2] not in self.cells:
                raise CensusError("lef", f"{name} in {self.path} is a {words[2]}, which no cell view has")
            self.masters[name] = words[2]
        elif section == "PINS":
            match = re.search(r"\+\s*DIRECTION\s+(\w+)", text)
            self.ports[name] = match.group(1) if match else "INPUT"
        else:
            head = re.split(r"\s\+\s", text, maxsplit=1)
            for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[0]):
                self.connect(name, plain(owner), plain(pin))
            if re.search(r"\+\s*USE\s+CLOCK\b", text):
                self.clock_nets.add(name)

    def connect(self, net, owner, pin):
        if owner == "PIN":
            if self.ports.get(pin, "INPUT") == "INPUT":
                self.driver[net] = ("port", pin)
            else:
                self.loads[net].append(("port", pin))
            return
        master = self.masters.get(owner)
        if master is None:
            raise CensusError("def", f"net {net} names the unknown instance {owner}")
        if direction(self.cells, master, pin) == "OUTPUT":
            self.driver[net] = (owner, pin)
            self.outputs[owner].append(net)
        else:
            self.loads[net].append((owner, pin))
            self.inputs[owner].append(net)


# ----------------------------------------------------------------------
# Synthesis netlist
# ----------------------------------------------------------------------

def read_netlist(path, cells):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", Path(path).read_text(), flags=re.S)
    modules = re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S)
    if len(modules) != 1:
        raise CensusError("netlist", f"{len(modules)} modules in {path}, one expected")
    ports = {}
    instances = {}
    for statement in modules[0].split(";")[1:]:
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout"):
            for name in re.sub(r"^\w+\s*(\[[^\]]*\])?", "", statement).split(","):
                ports[name.strip()] = keyword
            continue
        if keyword in ("wire", "assign"):
            continue
        match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise CensusError("netlist", f"unread statement in {path}: {statement[:80]}")
        master, name, body = match.groups()
        if master not in cells:
            raise CensusError("netlist", f"{plain(name)} in {path} is a {master}, which no cell view has")
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)}
        instances[plain(name)] = (master, pins)
    return ports, instances


def port_name(net):
    return re.sub(r"\s*\[.*$", "", net)


def synthesis_class(cells, master, pins, ports):
    kind = cells[master]["class"]
    if kind.startswith("CORE TIE"):
        return "tie"
    if GATE_MASTER.match(master):
        return "gate"
    if master.startswith(("BUF", "HB")):
        source = ports.get(port_name(pins.get("A", "")))
        sink = ports.get(port_name(pins.get("Y", "")))
        return "feedthrough" if (source, sink) == ("input", "output") else "repeater"
    return "logic"


def census_netlist(path, cells):
    ports, instances = read_netlist(path, cells)
    counts = Counter()
    for name, (master, pins) in instances.items():
        if cells[master]["class"].startswith("BLOCK"):
            counts["macro"] += 1
            counts["tiles"] += master == TILE_MASTER
        else:
            counts[synthesis_class(cells, master, pins, ports)] += 1
    counts["total"] = len(instances)
    return counts, {name: synthesis_class(cells, master, pins, ports)
                    for name, (master, pins) in instances.items()
                    if not cells[master]["class"].startswith("BLOCK")}


# ----------------------------------------------------------------------
# Classes of the routed cells
# ----------------------------------------------------------------------

# Port, hold and repair buffers are looked through, so that each repeater
# is classed by the cell that drives its tree and the pins that it reaches.
def added_by_flow(name):
    return bool(PORT_BUFFER.match(name) or HOLD_BUFFER.match(name) or REPEATER.match(name))


def root_of(layout, name):
    seen = set()
    while name not in seen:
        seen.add(name)
        nets = layout.inputs[name]
        if len(nets) != 1 or nets[0] not in layout.driver:
            return None
        owner, pin = layout.driver[nets[0]]
        if owner == "port" or not added_by_flow(owner):
            return owner, pin
        name = owner
    return None


def sinks_of(layout, name):
    sinks = []
    queue = [name]
    seen = set()
    while queue:
        current = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        for net in layout.outputs[current]:
            for owner, pin in layout.loads[net]:
                if owner != "port" and added_by_flow(owner):
                    queue.append(owner)
                else:
                    sinks.append((owner, pin))
    return sinks


def is_scan(owner, pin):
    if owner == "port":
        return bool(SCAN_PORTS.match(pin))
    return pin in SCAN_PINS


def repeater_class(layout, name):
    root = root_of(layout, name)
    sinks = sinks_of(layout, name)
    tile_pins = [pin for owner, pin in sinks if owner != "port" and layout.masters[owner] == TILE_MASTER]
    if any(BROADCAST_PINS.match(pin) for pin in tile_pins):
        return "broadcast"
    if root and root[0] != "port" and layout.masters[root[0]] == TILE_MASTER and COLLECTOR_PINS.match(root[1]):
        return "collector"
    if any(owner != "port" and layout.cells[layout.masters[owner]]["class"].startswith("BLOCK")
           and layout.masters[owner] != TILE_MASTER for owner, pin in sinks):
        return "sram"
    if (root and is_scan(*root)) or (sinks and all(is_scan(*sink) for sink in sinks)):
        return "scan"
    return "repeater"


def hold_class(layout, name):
    root = root_of(layout, name)
    if root and root[0] == "port" and not SCAN_PORTS.match(root[1]):
        return "hold_input"
    return "hold"


# The first rule that matches names the class. The feedthrough chains come
# ahead of the clock rule because the pclk_s chain drives clock nets, and
# ties ahead of the synthesis names because the flow names each new tie
# after the cell it drives.
def routed_class(layout, name, synthesized):
    master = layout.masters[name]
    kind = layout.cells[master]["class"]
    for label, pattern in PHYSICAL:
        if pattern.match(master):
            return label
    if kind.startswith("BLOCK"):
        return "macro"
    if SPARE.match(name):
        return "spare"
    if GATE_MASTER.match(master):
        return "gate"
    if FEEDTHROUGH.match(name) and BUFFER_MASTER.match(master):
        return "feedthrough"
    outputs = layout.outputs[name]
    if BUFFER_MASTER.match(master) and outputs and all(net in layout.clock_nets for net in outputs):
        return "clock"
    if kind.startswith("CORE TIE"):
        return "tie"
    if PORT_BUFFER.match(name) and BUFFER_MASTER.match(master):
        return "port"
    if HOLD_BUFFER.match(name) and BUFFER_MASTER.match(master):
        return hold_class(layout, name)
    if REPEATER.match(name) and BUFFER_MASTER.match(master):
        return repeater_class(layout, name)
    if name in synthesized:
        return synthesized[name]
    if RESTRUCTURED.match(name):
        return "logic"
    return None


def census_layout(path, cells, synthesized):
    layout = Layout(path, cells)
    counts = Counter()
    unclassified = []
    for name in layout.masters:
        label = routed_class(layout, name, synthesized)
        if label is None:
            unclassified.append(f"{name} ({layout.masters[name]})")
        else:
            counts[label] += 1
            counts["tiles"] += layout.masters[name] == TILE_MASTER
    if unclassified:
        shown = ", ".join(unclassified[:5])
        raise CensusError("unclassified", f"{len(unclassified)} cells of {path} fall in no class: {shown}")
    counts["total"] = len(layout.masters)
    return counts


# ----------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------

def cells_of(counts):
    return counts["total"] - sum(counts[label] for label, _ in LEFT_OUT)


def check_sum(counts, where):
    classified = sum(counts[label] for label, _ in CLASSES)
    if classified != cells_of(counts):
        raise CensusError("sum", f"the classes of {where} add to {classified}, not {cells_of(counts)}")


def number(value):
    return f"{value:,}" if value != "" else ""


def table(heads, rows):
    widths = [max(len(row[index]) for row in rows + [heads]) for index in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip()

    return [rule, line(heads), rule, *(line(row) for row in rows), rule]


def render(columns, runs):
    tile_synthesis, tile_routed, top_synthesis, top_routed = columns
    estimate = TILES * ESTIMATE_TILE + ESTIMATE_TOP
    levels = (
        ("Tile", ESTIMATE_TILE, cells_of(tile_synthesis), cells_of(tile_routed)),
        ("Top, own cells", ESTIMATE_TOP, cells_of(top_synthesis), cells_of(top_routed)),
        ("Macro, eight tiles and top", estimate, cells_of(top_synthesis) + TILES * cells_of(tile_synthesis),
         cells_of(top_routed) + TILES * cells_of(tile_routed)),
    )
    summary = [(name, number(guess), number(synthesized), number(routed), f"{100.0 * (routed - guess) / guess:+.1f}%")
               for name, guess, synthesized, routed in levels]

    classes = [(text, *(number(column[label]) for column in columns)) for label, text in CLASSES]
    classes.append(("Total", *(number(cells_of(column)) for column in columns)))
    for label, text in LEFT_OUT:
        synthesis = ("" if label != "macro" else tile_synthesis[label], "" if label != "macro" else top_synthesis[label])
        classes.append((f"{text}, left out", number(synthesis[0]), number(tile_routed[label]),
                        number(synthesis[1]), number(top_routed[label])))

    lines = [
        "The cell counts below are generated by scripts/cell_census.py from the synthesized",
        f"netlists and the routed layouts of runs {runs[0]} (tile) and {runs[1]} (top). Fill,",
        "decap and tap cells and the macros are left out of every total.",
        "",
        *table(("Level", "Estimate", "Synthesis", "Routed", "Routed against estimate"), summary),
        "",
        "The cells of each level fall into the classes below.",
        "",
        *table(("Class", "Tile, synthesis", "Tile, routed", "Top, synthesis", "Top, routed"), classes),
    ]
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def default_lefs():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CensusError("lef", "FLOW_HOME is not set and no --lef is given")
    lef = Path(flow_home) / "platforms/asap7/lef"
    views = [lef / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    return views + [lef / "fakeregfile_128x64.lef", Path("build/sdd_tile/views/sdd_tile.lef")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-netlist", default="build/sdd_tile/synth/sdd_tile.v")
    parser.add_argument("--tile-def", default="build/sdd_tile/results/asap7/sdd_tile/base/6_final.def")
    parser.add_argument("--top-netlist", default="build/annex_sdd/synth/annex_sdd.v")
    parser.add_argument("--top-def", default="build/annex_sdd/results/asap7/annex_sdd/base/6_final.def")
    parser.add_argument("--tile-run", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--lef", action="append", help="cell and macro views; default the platform's and the tile's")
    parser.add_argument("--output", help="file for the table; default standard output")
    parser.add_argument("--compare", help="document that must hold the table as generated")
    arguments = parser.parse_args()

    try:
        cells = read_lefs(arguments.lef or default_lefs())
        tile_synthesis, tile_names = census_netlist(arguments.tile_netlist, cells)
        top_synthesis, top_names = census_netlist(arguments.top_netlist, cells)
        tile_routed = census_layout(arguments.tile_def, cells, tile_names)
        top_routed = census_layout(arguments.top_def, cells, top_names)
        check_sum(tile_synthesis, arguments.tile_netlist)
        check_sum(top_synthesis, arguments.top_netlist)
        check_sum(tile_routed, arguments.tile_def)
        check_sum(top_routed, arguments.top_def)
        if tile_routed["macro"] or tile_synthesis["macro"]:
            raise CensusError("macros", "the tile holds macros, none expected")
        if top_routed["tiles"] != TILES or top_synthesis["tiles"] != TILES:
            raise CensusError("macros", f"{top_routed['tiles']} tiles in the layout and {top_synthesis['tiles']}"
                              f" in the netlist of the top, {TILES} expected")
        text = render((tile_synthesis, tile_routed, top_synthesis, top_routed),
                      (arguments.tile_run, arguments.top_run))
        if arguments.compare and text not in Path(arguments.compare).read_text():
            raise CensusError("compare", f"{arguments.compare} does not hold the table as generated")
    except CensusError as error:
        print(f"FAIL cell_census/{error.item}: {error}", file=sys.stderr)
        sys.exit(1)
    except OSError as error:
        print(f"FAIL cell_census/inputs: {error}", file=sys.stderr)
        sys.exit(1)

    if arguments.output:
        Path(arguments.output).write_text(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
