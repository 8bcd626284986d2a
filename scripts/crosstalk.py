#!/usr/bin/env python3
# ----------------------------------------------------------------------
# crosstalk.py    Crosstalk bound by class, and glitch screen
# ----------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

TIMED_CLASSES = ("broadcast", "collector", "sram", "reset_scan", "feedthrough", "clock")
LEVEL_CLASSES = {
    "top": TIMED_CLASSES,
    "flat": TIMED_CLASSES,
    "tile": ("broadcast", "collector", "data", "reset_scan", "clock"),
}
STILL_CLASSES = ("reset", "scan_enable", "stamp", "gate_enable")
CLASS_TITLES = {
    "broadcast": "Broadcast buses",
    "collector": "Collector",
    "sram": "SRAM inputs",
    "reset_scan": "Resets and scan enable",
    "feedthrough": "APB feedthrough",
    "clock": "Clock",
    "data": "Tile data",
    "reset": "Resets",
    "scan_enable": "Scan enable",
    "stamp": "Configuration stamp",
    "gate_enable": "Clock gate enables",
}
TILE_SCOPE = re.compile(r"^(g_tile\[\d+\]\.u_tile)/(.+)$")


class CheckError(Exception):
    def __init__(self, item, detail):
        super().__init__(detail)
        self.item = item


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def add(self, ok, item, detail):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")

    def finish(self):
        print(f"{self.passed} passed, {self.failed} failed")
        sys.exit(1 if self.failed or not self.passed else 0)


def table(heads, rows):
    widths = [max(len(str(row[index])) for row in rows + [heads]) for index in range(len(heads))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip()

    return [rule, line(heads), rule, *(line(row) for row in rows), rule]


def number(value, digits=1):
    return "—" if value is None else f"{value:+.{digits}f}" if digits else f"{value}"


# ----------------------------------------------------------------------
# Session tables
# ----------------------------------------------------------------------

class Session:
    # Worst slack of the paths through a class, data or clock, taken from
    # its drivers' pins
    def class_slack(self, name, side):
        slacks = [record["slack"][side] for record in self.nets.values()
                  if record["class"] == name and record["slack"][side] is not None]
        return min(slacks) if slacks else None

    def __init__(self, path):
        self.path = path
        self.head = None
        self.worst = {}
        self.paths = {}
        self.nets = {}
        self.still = defaultdict(set)
        self.clock_pins = 0
        self.bound = {}
        self.candidates = defaultdict(list)
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise CheckError("tables", f"cannot read {path}: {error}") from None
        for number_of_line, line in enumerate(lines, 1):
            fields = line.split("\t")
            try:
                self.take(fields)
            except (IndexError, ValueError):
                raise CheckError("tables", f"{path} line {number_of_line} unread: {line[:80]}") from None
        if self.head is None:
            raise CheckError("tables", f"{path} has no session line")

    def take(self, fields):
        kind = fields[0]
        if kind == "session":
            self.head = tuple(fields[1:5])
        elif kind == "worst":
            self.worst[fields[1]] = (float(fields[2]), fields[3], fields[4])
        elif kind == "path":
            self.paths[(fields[1], fields[2])] = (float(fields[3]), fields[4], fields[5], fields[6])
        elif kind == "net":
            loads = {}
            for entry in fields[9].split(" ") if fields[9] else []:
                pin, delays = entry.rsplit("=", 1)
                late, early = delays.split("/")
                loads[pin] = (float(late), float(early))
            self.nets[fields[3]] = {
                "class": fields[1], "net": fields[2], "upstream": fields[4],
                "cell": (None if fields[5] == "-" else float(fields[5]), None if fields[6] == "-" else float(fields[6])),
                "slack": (None if fields[7] == "-" else float(fields[7]), None if fields[8] == "-" else float(fields[8])),
                "loads": loads,
            }
        elif kind == "still":
            self.still[fields[1]].add(fields[2])
        elif kind == "clock":
            if len(fields) != 8:
                raise ValueError(kind)
            self.clock_pins += 1
        elif kind == "candidate":
            if len(fields) != 12:
                raise ValueError(kind)
            self.candidates[fields[1]].append({
                "slack": float(fields[2]), "bound": float(fields[3]), "change": float(fields[4]), "group": fields[5],
                "start": fields[6], "end": fields[7], "launch": fields[8], "capture": fields[9], "common": fields[10],
                "classes": set() if fields[11] == "-" else set(fields[11].split(",")),
            })
        elif kind == "bound":
            if len(fields) != 13 or fields[11] not in ("0", "1"):
                raise ValueError(kind)
            self.bound[fields[1]] = {
                "slack": float(fields[2]), "bound": float(fields[3]), "reach": float(fields[4]), "cut": float(fields[5]),
                "under": int(fields[6]), "endpoints": int(fields[7]), "split": int(fields[8]),
                "searches": int(fields[9]), "paths": int(fields[10]), "decided": fields[11] == "1", "notes": fields[12],
            }
        else:
            raise ValueError(kind)


# Stage delay of a net at one load: the driver's own delay plus the wire
# to the load, late (index 0) or early (index 1).
def stage(record, load, side):
    cell = record["cell"][side] or 0.0
    return cell + record["loads"][load][side]


# Change of each class along its repeater trees: the stage changes summed
# from the tree's root to every load, each stage taken with the driver
# input that the tree feeds it through.
def class_changes(nominal, bound, side):
    changes = defaultdict(lambda: {"stage": None, "tree": None, "net": "", "load": "", "sinks": []})
    load_to_driver = {}
    inputs = set()
    for driver, record in nominal.nets.items():
        inputs.add(record["upstream"])
        for load in record["loads"]:
            load_to_driver[load] = driver
    memo = {}

    def at_load(driver, load):
        key = (driver, load)
        if key not in memo:
            memo[key] = None
            record = nominal.nets[driver]
            other = bound.nets[driver]
            change = stage(other, load, side) - stage(record, load, side)
            upstream = record["upstream"]
            feeding = load_to_driver.get(upstream)
            if feeding is not None and nominal.nets[feeding]["class"] == record["class"]:
                previous = at_load(feeding, upstream)
                change += previous or 0.0
            memo[key] = change
        return memo[key]

    def worse(new, old):
        return old is None or (new > old if side == 0 else new < old)

    for driver, record in nominal.nets.items():
        other = bound.nets.get(driver)
        if other is None:
            raise CheckError("tables", f"net of {driver} is in the nominal table, not in {bound.path}")
        entry = changes[record["class"]]
        for load in record["loads"]:
            if load not in other["loads"]:
                raise CheckError("tables", f"load {load} of {driver} is missing from {bound.path}")
            step = stage(other, load, side) - stage(record, load, side)
            tree = at_load(driver, load)
            if worse(step, entry["stage"]):
                entry["stage"] = step
            if worse(tree, entry["tree"]):
                entry["tree"] = tree
                entry["net"] = record["net"]
                entry["load"] = load
            if load not in inputs:
                entry["sinks"].append(tree)
    return changes


# Spread of the change over the sinks of a class, which for the clock is
# the change of skew that the bound can give
def spread(change):
    return max(change["sinks"]) - min(change["sinks"]) if change["sinks"] else None


def wire_sum(session):
    return sum(late for record in session.nets.values() for late, early in record["loads"].values())


# Worst bound of the paths through a class. It is no less than the worst
# bound of all paths, nor than the class's one factor slack less the
# largest gain, and no more than its worst evaluated path.
def class_bound(name, one_factor, summary, candidates):
    through = [row for row in candidates if name in row["classes"]]
    worst = min(through, key=lambda row: row["bound"]) if through else None
    floor = summary["bound"]
    if one_factor is not None:
        floor = max(floor, one_factor - summary["reach"])
    return floor, worst


def bound_text(floor, worst):
    if worst is not None and abs(worst["bound"] - floor) < 0.05:
        return number(worst["bound"])
    return f"{number(floor)} to {number(worst['bound'])}" if worst else f"at least {number(floor)}"


def compare(arguments, results):
    item = f"crosstalk/{arguments.item}"
    nominal = Session(arguments.nominal)
    setup = Session(arguments.setup)
    hold = Session(arguments.hold)
    bounds = {"setup": Session(arguments.setup_bound), "hold": Session(arguments.hold_bound)}
    for session, factor in ((nominal, "1"), (setup, "2"), (hold, "0"), (bounds["setup"], "2"), (bounds["hold"], "0")):
        if session.head[3] != factor:
            raise CheckError("tables", f"{session.path} holds factor {session.head[3]}, {factor} expected")
        if session.head[:3] != nominal.head[:3]:
            raise CheckError("tables", f"{session.path} is of {'/'.join(session.head[:3])}, "
                                       f"not {'/'.join(nominal.head[:3])}")
        for check in ("setup", "hold"):
            if check not in session.worst:
                raise CheckError("tables", f"{session.path} has no worst {check} path")
        if session.clock_pins == 0:
            raise CheckError("tables", f"{session.path} has no clock arrivals")
    for check, session in bounds.items():
        if check not in session.bound:
            raise CheckError("tables", f"{session.path} has no {check} bound")
    level = nominal.head[0]
    if level not in LEVEL_CLASSES:
        raise CheckError("tables", f"{nominal.path} is of level {level}, not one of {', '.join(LEVEL_CLASSES)}")

    # Wire delay grows about linearly with the capacitance, so the second
    # count of the coupling must add about as much as the first. Some
    # timers take any factor but 0 as 1, and a SPEF without coupling
    # leaves all three equal.
    sums = [wire_sum(session) for session in (hold, nominal, setup)]
    first = sums[1] - sums[0]
    second = sums[2] - sums[1]
    results.add(first > 0.01 * sums[1] and 0.5 * first <= second <= 2 * first, f"{item}/factor",
                "wire delays of the classes sum to {:.0f}, {:.0f} and {:.0f} ps at factors 0, 1 and 2".format(*sums))

    # The bound sessions time the same design at the same factor as the
    # class sessions, so their worst slacks must agree.
    for check, session in (("setup", setup), ("hold", hold)):
        summary = bounds[check].bound[check]
        if abs(summary["slack"] - session.worst[check][0]) > 0.01:
            raise CheckError("tables", f"{bounds[check].path} gives a worst {check} slack of {summary['slack']:+.2f} ps, "
                                       f"{session.path} {session.worst[check][0]:+.2f} ps")

    late = class_changes(nominal, setup, 0)
    early = class_changes(nominal, hold, 1)
    rows = []
    worst_rows = []
    for check, session, changes, factor, other in (("setup", setup, late, 2, 0), ("hold", hold, early, 0, 2)):
        summary = bounds[check].bound[check]
        candidates = bounds[check].candidates[check]
        base = nominal.worst[check][0]
        one_factor = session.worst[check][0]
        worst = min(candidates, key=lambda row: row["bound"]) if candidates else None
        scope = (f"endpoints under {summary['cut']:+.1f} ps (worst bound plus the largest capture clock gain of "
                 f"{summary['reach']:.1f} ps): {summary['under']}; endpoints evaluated: {summary['endpoints']}; "
                 f"split by fan-in: {summary['split']}; paths: {summary['paths']}")
        if worst is None or not summary["decided"]:
            results.add(False, f"{item}/{check}", f"undecided: {summary['notes']}; {scope}")
        else:
            results.add(summary["bound"] >= 0 and abs(worst["bound"] - summary["bound"]) < 0.01, f"{item}/{check}",
                        f"bound {summary['bound']:+.1f} ps with the capture clock at factor {other} beyond the common "
                        f"point, one factor {one_factor:+.1f} ps at factor {factor}, nominal {base:+.1f} ps; worst "
                        f"{worst['start']} to {worst['end']} ({worst['slack']:+.1f} ps at factor {factor}, capture "
                        f"clock {worst['change']:+.1f} ps from {worst['common'] if worst['common'] != '-' else 'its source'}"
                        f" to {worst['capture']}); {scope}")
            worst_rows.append((check, number(base), number(one_factor), number(summary["bound"]),
                               f"{worst['change']:+.1f}", worst["start"], worst["end"],
                               worst["common"] if worst["common"] != "-" else "—"))
        side = 0 if check == "setup" else 1
        for name in LEVEL_CLASSES[level]:
            count = sum(1 for record in nominal.nets.values() if record["class"] == name)
            if count == 0:
                results.add(False, f"{item}/{check}/{name}", "no net of the class")
                continue
            before = nominal.class_slack(name, side)
            after = session.class_slack(name, side)
            change = changes[name]
            floor, through = class_bound(name, after, summary, candidates)
            shown = bound_text(floor, through)
            detail = (f"{count} nets, worst stage {number(change['stage'])} ps, tree {number(change['tree'])} ps "
                      f"at {change['load']}, spread over sinks {number(spread(change))} ps")
            if after is None:
                results.add(True, f"{item}/{check}/{name}", f"{detail}, no constrained path through the class")
                shown = None
            elif name == "clock":
                # A clock net's slack is that of every path it clocks, which
                # the data classes and the design's worst path already judge.
                results.add(True, f"{item}/{check}/{name}",
                            f"{detail}, paths clocked through the class {number(before)} ps nominal, "
                            f"{after:+.1f} ps at factor {factor}, bound {number(summary['bound'])} ps")
                shown = number(summary["bound"])
            else:
                path = (f", worst bound {through['start']} to {through['end']} ({through['bound']:+.1f} ps)"
                        if through else "")
                text = (f"{detail}, slack {number(before)} ps nominal, {after:+.1f} ps at factor {factor}, "
                        f"bound {shown} ps{path}")
                if floor >= 0 and summary["decided"]:
                    results.add(True, f"{item}/{check}/{name}", text)
                elif through is not None and through["bound"] < 0:
                    results.add(False, f"{item}/{check}/{name}", text)
                else:
                    results.add(False, f"{item}/{check}/{name}", f"undecided, {text}")
            rows.append((check, CLASS_TITLES[name], count, number(before), number(after), shown or "—",
                         number(change["stage"]), number(change["tree"]),
                         number(spread(change) if name == "clock" else None)))

    if arguments.report:
        level, mode, corner = nominal.head[:3]
        lines = [f"{level} {mode} {corner}: worst setup {nominal.worst['setup'][0]:+.1f} ps nominal, "
                 f"{setup.worst['setup'][0]:+.1f} ps at factor 2 on both clocks, "
                 f"{bounds['setup'].bound['setup']['bound']:+.1f} ps with the capture clock at factor 0; worst hold "
                 f"{nominal.worst['hold'][0]:+.1f} ps nominal, {hold.worst['hold'][0]:+.1f} ps at factor 0 on both "
                 f"clocks, {bounds['hold'].bound['hold']['bound']:+.1f} ps with the capture clock at factor 2.", "",
                 "The bound takes the launch clock and the data at the session's factor and the capture clock at "
                 "the other factor beyond the point where the two clock paths part. A port's clock is the clock of "
                 "its constraint: a reference pin's clock path stands for the launching or capturing register, and "
                 "a virtual clock has no path, so the whole capture clock of a path from a virtual clock counts.", ""]
        lines += table(("Check", "Nominal", "One factor", "Bound", "Capture change", "Startpoint", "Endpoint",
                        "Common point"), worst_rows) if worst_rows else ["No decided bound."]
        lines += [""]
        lines += table(("Check", "Class", "Nets", "Slack, nominal", "Slack, one factor", "Bound", "Stage change",
                        "Tree change", "Skew change"), rows)
        Path(arguments.report).write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------
# Glitch screen
# ----------------------------------------------------------------------

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Ground and coupling capacitance of every net in a SPEF, in fF
def read_spef(path):
    nets = {}
    names = {}
    unit = None
    section = None
    net = None
    couplings = 0
    try:
        stream = open(path)
    except OSError as error:
        raise CheckError("spef", f"cannot read {path}: {error}") from None
    with stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*C_UNIT":
                scale = {"PF": 1e3, "FF": 1.0}.get(words[2].upper())
                if scale is None:
                    raise CheckError("spef", f"{path}: unknown capacitance unit {words[2]}")
                unit = float(words[1]) * scale
            elif head == "*NAME_MAP":
                section = "map"
            elif head == "*D_NET":
                if unit is None:
                    raise CheckError("spef", f"{path}: no *C_UNIT before the first net")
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
            elif section == "map" and re.fullmatch(r"\*\d+", head) and len(words) == 2:
                names[head] = words[1]
            elif section == "map":
                section = None
            elif section == "cap" and net is not None:
                if len(words) == 3:
                    nets[net][0] += float(words[2]) * unit
                elif len(words) == 4:
                    nets[net][1] += float(words[3]) * unit
                    couplings += 1
                else:
                    raise CheckError("spef", f"{path}: unread capacitor of {net}: {line.strip()[:80]}")
    if not nets:
        raise CheckError("spef", f"{path} holds no net")
    if couplings == 0:
        raise CheckError("spef", f"{path} holds no coupling capacitance, so it is not a coupling-aware extraction")
    return nets


def glitch(arguments, results):
    spefs = {}
    for entry in arguments.spef:
        scope, _, path = entry.partition("=")
        spefs[scope] = read_spef(path)
    for scope in ("top", "tile"):
        if scope not in spefs:
            raise CheckError("spef", f"no --spef {scope}=FILE given")
    session = Session(arguments.nets)
    threshold = arguments.threshold

    rows = []
    for name in STILL_CLASSES:
        seen = {}
        missing = []
        for flat_name in sorted(session.still.get(name, ())):
            match = TILE_SCOPE.match(flat_name)
            scope, local = ("tile", match.group(2)) if match else ("top", flat_name)
            if (scope, local) in seen:
                continue
            capacitance = spefs[scope].get(local)
            if capacitance is None:
                missing.append(f"{scope}:{local}")
                continue
            ground, coupling = capacitance
            total = ground + coupling
            seen[(scope, local)] = (coupling / total if total > 0 else 0.0, coupling, total)
        item = f"crosstalk/glitch/{name}"
        if not seen:
            results.add(False, item, "no net of the class found in the parasitics")
            continue
        if missing:
            results.add(False, item, f"{len(missing)} nets missing from the parasitics: {', '.join(missing[:5])}")
        over = sorted(((ratio, scope, local, coupling, total) for (scope, local), (ratio, coupling, total)
                       in seen.items() if ratio > threshold), reverse=True)
        worst = max(seen.items(), key=lambda entry: entry[1][0])
        for ratio, scope, local, coupling, total in over:
            rows.append((CLASS_TITLES[name], scope, local, f"{coupling:.2f}", f"{total:.2f}", f"{ratio:.3f}"))
        shown = ", ".join(f"{scope}:{local} ({ratio:.2f})" for ratio, scope, local, _, _ in over[:5])
        results.add(not over, item,
                    f"{len(over)} of {len(seen)} nets over {threshold:.2f}, the highest "
                    f"{worst[0][0]}:{worst[0][1]} at {worst[1][0]:.3f}" + (f": {shown}" if over else ""))

    if arguments.report:
        lines = [f"Nets that must hold still with coupling over {threshold:.2f} of their capacitance.", ""]
        lines += table(("Class", "Level", "Net", "Coupling, fF", "Total, fF", "Ratio"), rows) if rows else ["None."]
        Path(arguments.report).write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    bound = commands.add_parser("compare", help="bound of one level, mode and corner against nominal")
    bound.add_argument("--item", required=True, help="level/mode/corner")
    bound.add_argument("--nominal", required=True, help="table at factor 1")
    bound.add_argument("--setup", required=True, help="table at factor 2")
    bound.add_argument("--hold", required=True, help="table at factor 0")
    bound.add_argument("--setup-bound", required=True, help="table of the setup bound session")
    bound.add_argument("--hold-bound", required=True, help="table of the hold bound session")
    bound.add_argument("--report")
    screen = commands.add_parser("glitch", help="coupling ratio of the nets that must hold still")
    screen.add_argument("--spef", action="append", default=[], help="top=FILE or tile=FILE")
    screen.add_argument("--nets", required=True, help="table of a flat session")
    screen.add_argument("--threshold", type=float, required=True)
    screen.add_argument("--report")
    arguments = parser.parse_args()

    results = Results()
    try:
        if arguments.command == "compare":
            compare(arguments, results)
        else:
            glitch(arguments, results)
    except CheckError as error:
        results.add(False, f"crosstalk/{error.item}", str(error))
    results.finish()


if __name__ == "__main__":
    main()
