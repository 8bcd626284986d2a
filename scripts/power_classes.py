#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_classes.py    The top's own power at TT by class of cell
# ----------------------------------------------------------------------
#
# Joins the sign-off's instance power table (power/instances.tsv: every
# leaf instance with its internal, switching and leakage power, in W) with
# the classes of the cell census (scripts/cell_census.py, specification
# section 15.1), and splits the census's logic into registers and other
# logic. The macros (tiles and SRAMs) are given on rows of their own and
# left out of the top's own total.
#
# Fails on a table row that does not parse, on a cell of the routed
# layout that has no row, on a row whose instance the layout does not
# hold, and on own power that differs from the sign-off's figures
# (power_mw less macro_power_mw) when --report is given.

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_census as census  # noqa: E402

REGISTER_MASTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")

CLASSES = (
    ("broadcast", "Broadcast bus repeaters"),
    ("collector", "Collector bus repeaters"),
    ("sram", "SRAM input repeaters"),
    ("scan", "Scan repeaters"),
    ("repeater", "Other repeaters"),
    ("port", "Port buffers"),
    ("hold_input", "Hold buffers, input registers"),
    ("hold", "Hold buffers, other"),
    ("feedthrough", "APB feedthrough chains"),
    ("register", "Registers"),
    ("clock", "Clock tree buffers"),
    ("gate", "Clock gates"),
    ("logic", "Logic"),
    ("tie", "Tie cells"),
    ("spare", "Spare cells"),
    ("physical", "Fill, decap and tap cells"),
)
MACROS = (("tile", "Tiles (eight)"), ("sram_macro", "SRAMs (ten)"))
TOLERANCE_MW = 0.01


class PowerError(Exception):
    def __init__(self, item, detail):
        super().__init__(detail)
        self.item = item


def read_table(path):
    rows = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise PowerError("table", f"{path} does not start with the instance table's header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise PowerError("table", f"{path} line {number} has {len(fields)} fields, 6 expected: {line[:80]}")
        name, cell = fields[0], fields[1]
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            raise PowerError("table", f"{path} line {number} does not parse: {line[:80]}") from None
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            raise PowerError("table", f"{path} line {number}: the parts do not add to the total")
        if name in rows:
            raise PowerError("table", f"{path} line {number}: {name} has a second row")
        rows[name] = (cell, internal, switching, leakage)
    return rows


def classify(layout, synthesized):
    classes = {}
    for name, master in layout.masters.items():
        label = census.routed_class(layout, name, synthesized)
        if label is None:
            raise PowerError("unclassified", f"{name} ({master}) falls in no class")
        if label in ("fill", "decap", "tap"):
            label = "physical"
        elif label == "macro":
            label = "tile" if master == census.TILE_MASTER else "sram_macro"
        elif label == "logic" and REGISTER_MASTER.match(master):
            label = "register"
        classes[name] = label
    return classes


def sums(classes, rows, layout):
    total = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    missing = [name for name in classes if name not in rows]
    if missing:
        raise PowerError("missing", f"{len(missing)} cells of the layout have no row, first {missing[0]}")
    extra = [name for name in rows if name not in classes]
    if extra:
        raise PowerError("extra", f"{len(extra)} rows name no cell of the layout, first {extra[0]}")
    for name, label in classes.items():
        cell, internal, switching, leakage = rows[name]
        if cell != layout.masters[name]:
            raise PowerError("table", f"{name} is a {cell} in the table and a {layout.masters[name]} in the layout")
        entry = total[label]
        entry[0] += 1
        entry[1] += internal * 1e3
        entry[2] += switching * 1e3
        entry[3] += leakage * 1e3
    return total


def render(total, run, report):
    own = [label for label, _ in CLASSES]
    own_mw = sum(sum(total[label][1:]) for label in own)
    rows = []
    for label, text in CLASSES + MACROS:
        count, internal, switching, leakage = total[label]
        power = internal + switching + leakage
        share = f"{100.0 * power / own_mw:.1f}%" if label in own else ""
        rows.append((text, f"{count:,}", f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.3f}", f"{power:.3f}", share))
        if label == own[-1]:
            parts = [sum(total[name][index] for name in own) for index in range(4)]
            rows.append(("Top's own cells", f"{parts[0]:,}", *(f"{value:.3f}" for value in parts[1:]), f"{own_mw:.3f}",
                         "100.0%"))
    heads = ("Class", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW", "Share")
    lines = [
        f"The table below is generated by scripts/power_classes.py from the sign-off's instance",
        f"power table of run {run} (TT, the bench's workload) and the routed layout. Classes",
        "follow the cell census of specification section 15.1, with registers taken out of logic.",
        "",
        *census.table(heads, rows),
    ]
    if report is not None:
        lines += ["", f"Sign-off figures: power_mw {report[0]:.3f}, macro_power_mw {report[1]:.3f},"
                      f" difference {report[0] - report[1]:.3f} mW. The macro rows above are the",
                  "instance table's; the sign-off's macro_power_mw counts its own figures for them."]
    return "\n".join(lines) + "\n", own_mw


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="the sign-off's power/instances.tsv")
    parser.add_argument("--report", help="the sign-off's report.json, whose power figures the table must give")
    parser.add_argument("--netlist", default="build/annex_sdd/synth/annex_sdd.v")
    parser.add_argument("--def", dest="layout", default="build/annex_sdd/results/asap7/annex_sdd/base/6_final.def")
    parser.add_argument("--lef", action="append", help="cell and macro views; default the platform's and the tile's")
    parser.add_argument("--run", required=True, help="name of the run, for the table's heading")
    parser.add_argument("--output", help="file for the table")
    parser.add_argument("--compare", help="document that must hold the table as generated")
    arguments = parser.parse_args()

    try:
        cells = census.read_lefs(arguments.lef or census.default_lefs())
        _, synthesized = census.census_netlist(arguments.netlist, cells)
        layout = census.Layout(arguments.layout, cells)
        classes = classify(layout, synthesized)
        total = sums(classes, read_table(arguments.table), layout)
        report = None
        if arguments.report:
            figures = json.loads(Path(arguments.report).read_text()).get("figures", {})
            try:
                report = (float(figures["power_mw"]), float(figures["macro_power_mw"]))
            except (KeyError, TypeError, ValueError):
                raise PowerError("report", f"{arguments.report} lacks power_mw or macro_power_mw") from None
        text, own_mw = render(total, arguments.run, report)
        if report is not None:
            if abs(own_mw - (report[0] - report[1])) > TOLERANCE_MW:
                raise PowerError("report", f"own {own_mw:.3f} mW does not match the sign-off's"
                                           f" {report[0] - report[1]:.3f} mW")
        if arguments.compare and text not in Path(arguments.compare).read_text():
            raise PowerError("compare", f"{arguments.compare} does not hold the table as generated")
    except (PowerError, census.CensusError) as error:
        print(f"FAIL power_classes/{error.item}: {error}")
        print("0 passed, 1 failed")
        sys.exit(1)
    except OSError as error:
        print(f"FAIL power_classes/inputs: {error}")
        print("0 passed, 1 failed")
        sys.exit(1)

    if arguments.output:
        Path(arguments.output).write_text(text)
    else:
        sys.stdout.write(text)
    print(f"PASS power_classes/classes: {sum(total[label][0] for label, _ in CLASSES):,} cells of the top,"
          f" {own_mw:.3f} mW of their own at TT")
    print("1 passed, 0 failed")


if __name__ == "__main__":
    main()
