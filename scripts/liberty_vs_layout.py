#!/usr/bin/env python3
# ----------------------------------------------------------------------
# liberty_vs_layout.py    Timing views against the routed port timing
# ----------------------------------------------------------------------

import argparse
import bisect
import re
from pathlib import Path

from check_results import finish, result

TOLERANCE_PS = 10.0

# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    tokens = [t for t in TOKEN.findall(text) if not t.startswith("/*") and t != "\\\n"]
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = position + 2
            while tokens[end] != ";" and tokens[end] != "}" and not (end > position + 2 and tokens[end + 1:end + 2] == [":"]):
                end += 1
            stack[-1].attributes[token] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + (1 if tokens[end] == ";" else 0)
            continue
        if following == "(":
            close = tokens.index(")", position)
            arguments = [a.strip('"') for a in tokens[position + 2:close] if a != ","]
            if tokens[close + 1:close + 2] == ["{"]:
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                stack[-1].attributes.setdefault(token, arguments)
                position = close + 1 + (1 if tokens[close + 1:close + 2] == [";"] else 0)
            continue
        position += 1
    return root


def numbers(text):
    return [float(v) for v in re.split(r"[\s,]+", " ".join(text if isinstance(text, list) else [text])) if v]


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    i = min(max(bisect.bisect_left(axis, x) - 1, 0), len(axis) - 2)
    share = (x - axis[i]) / (axis[i + 1] - axis[i])
    return values[i] + share * (values[i + 1] - values[i])


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.arguments[0] if group.arguments else "scalar")
        self.variables, axes = [], []
        for n in (1, 2):
            index = group.attributes.get(f"index_{n}") or (template and template.attributes.get(f"index_{n}"))
            if template and f"variable_{n}" in template.attributes:
                self.variables.append(template.attributes[f"variable_{n}"])
                axes.append(numbers(index))
        self.axes = axes
        rows = group.attributes["values"]
        self.values = [numbers(row) for row in rows] if isinstance(rows, list) else [numbers(rows)]

    def at(self, conditions):
        x = [conditions[v] for v in self.variables]
        if not self.axes:
            return self.values[0][0]
        if len(self.axes) == 1:
            flat = [v for row in self.values for v in row]
            return interpolate(self.axes[0], flat, x[0])
        column = [interpolate(self.axes[1], row, x[1]) for row in self.values]
        return interpolate(self.axes[0], column, x[0])


def model_arcs(path, conditions):
    """Times of the view at the given conditions, keyed as the layout
    table: (kind, port, related, edge)."""
    library = parse_liberty(Path(path).read_text()).groups[0]
    templates = {group.arguments[0]: group for group in library.find("lu_table_template")}
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells")
    pins = []
    for group in cells[0].groups:
        pins.extend([group] if group.kind == "pin" else group.find("pin") if group.kind == "bus" else [])
    found = {}
    for pin in pins:
        port = pin.arguments[0]
        arrivals = {}
        # The view's load axis starts at the pin's own capacitance, which
        # a timer adds to the load on the port.
        at = dict(conditions)
        at["total_output_net_capacitance"] += float(pin.attributes.get("capacitance", 0) or 0)
        for timing in pin.find("timing"):
            related = timing.attributes.get("related_pin", "")
            kind = timing.attributes.get("timing_type", "combinational")
            early = "sdf_cond" in timing.attributes
            tables = {group.kind: Table(group, templates) for group in timing.groups}
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                for edge in ("rise", "fall"):
                    if f"{edge}_constraint" in tables:
                        key = (check, port, related, edge)
                        found[key] = max(found.get(key, -1e9), tables[f"{edge}_constraint"].at(at))
            elif kind in ("rising_edge", "combinational"):
                prefix = "" if kind == "rising_edge" else "comb_"
                for edge in ("rise", "fall"):
                    if f"cell_{edge}" in tables:
                        arrivals.setdefault((prefix, related, edge), []).append((early, tables[f"cell_{edge}"].at(at)))
        # Early times stand in the group with an sdf_cond where the view
        # gives two; a single group serves both.
        for (prefix, related, edge), entries in arrivals.items():
            late = [value for early, value in entries if not early] or [value for _, value in entries]
            early = [value for early, value in entries if early] or late
            found[(f"{prefix}late", port, related, edge)] = max(late)
            found[(f"{prefix}early", port, related, edge)] = min(early)
    return found


def listed(keys):
    return f" ({', '.join(' '.join(key) for key in keys[:3])}{', ...' if len(keys) > 3 else ''})" if keys else ""


def layout_arcs(path):
    found, header = {}, ""
    for line in Path(path).read_text().splitlines():
        if line.startswith("#"):
            header = line
            continue
        kind, port, related, edge, value = line.split("\t")
        found[(kind, port, related, edge)] = float(value)
    conditions = dict(re.findall(r"(transition|load) ([\d.]+)", header))
    return found, {key: float(value) for key, value in conditions.items()}


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair", action="append", required=True, help="CORNER=VIEW.lib,PORTS.tsv")
    parser.add_argument("--skip", action="append", default=[], help="port left out of the comparison")
    arguments = parser.parse_args()

    for pair in arguments.pair:
        corner, files = pair.split("=", 1)
        view, ports = files.split(",")
        try:
            layout, conditions = layout_arcs(ports)
            model = model_arcs(view, {
                "related_pin_transition": conditions["transition"],
                "constrained_pin_transition": conditions["transition"],
                "input_net_transition": conditions["transition"],
                "total_output_net_capacitance": conditions["load"]})
        except (OSError, ValueError, KeyError, IndexError) as error:
            result(False, f"liberty_vs_layout/{corner}", f"{type(error).__name__}: {error}")
            continue
        layout = {key: value for key, value in layout.items() if key[1] not in arguments.skip}
        model = {key: value for key, value in model.items() if key[1] not in arguments.skip}

        unmodelled = sorted(key for key in layout if key not in model)
        unrouted = sorted(key for key in model if key not in layout and key[0] in ("setup", "late", "comb_late"))
        differences = sorted(((abs(model[key] - layout[key]), key) for key in layout if key in model), reverse=True)
        for kind in ("setup", "hold", "late", "early", "comb_late", "comb_early"):
            compared = [(gap, key) for gap, key in differences if key[0] == kind]
            if not compared:
                continue
            gap, key = compared[0]
            result(gap <= TOLERANCE_PS, f"liberty_vs_layout/{kind}/{corner}",
                   f"largest difference {gap:.1f} ps at {key[1]} ({key[2]}, {key[3]}): view {model[key]:.1f}, "
                   f"layout {layout[key]:.1f} ps, of {len(compared)} arcs, limit {TOLERANCE_PS:g} ps")
        if differences:
            gap, key = differences[0]
            result(gap <= TOLERANCE_PS, f"liberty_vs_layout/largest/{corner}",
                   f"largest difference {gap:.1f} ps over all {len(differences)} arcs "
                   f"({key[0]} {key[1]}, {key[2]} {key[3]}), limit {TOLERANCE_PS:g} ps")
        result(not unmodelled and not unrouted and differences, f"liberty_vs_layout/arcs/{corner}",
               f"{len(differences)} arcs in both, {len(unmodelled)} of the layout missing from the view"
               f"{listed(unmodelled)}, {len(unrouted)} of the view not found in the layout{listed(unrouted)}"
               f"{', ports left out: ' + ' '.join(sorted(set(arguments.skip))) if arguments.skip else ''}")
    finish()


if __name__ == "__main__":
    main()
