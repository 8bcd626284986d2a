#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pair_state.py    Equal start state for both tiles of a miter
# ----------------------------------------------------------------------

import argparse
import sys


def read_cells(lines):
    # Global-clock flip-flops of the top module: name, line of Q, D, Q, width
    cells = []
    cell = None
    for number, line in enumerate(lines):
        words = line.split()
        if line.startswith("  cell $ff "):
            cell = {"name": words[2], "width": 1}
        elif cell is not None:
            if words[:2] == ["parameter", "\\WIDTH"]:
                cell["width"] = int(words[2])
            elif words[:2] == ["connect", "\\D"]:
                cell["d"] = line.split(None, 2)[2].strip()
            elif words[:2] == ["connect", "\\Q"]:
                cell["q"] = line.split(None, 2)[2].strip()
                cell["q_line"] = number
            elif words == ["end"]:
                cells.append(cell)
                cell = None
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("output")
    parser.add_argument("--original", default="u_original.")
    parser.add_argument("--mutant", default="u_mutant.")
    parser.add_argument("--clear", action="append", default=[], metavar="REGISTER",
                        help="start this register of the original at zero")
    args = parser.parse_args()

    lines = open(args.design).read().split("\n")
    modules = [n for n, line in enumerate(lines) if line.startswith("module ")]
    if len(modules) != 1:
        sys.exit(f"expected one flattened module, found {len(modules)}")

    # Wires with a fixed start value need no twin
    fixed = set()
    for number, line in enumerate(lines):
        if line.startswith("  attribute \\init ") and "x" not in line.split()[2]:
            fixed.add(lines[number + 1].split()[-1])

    cells = read_cells(lines)
    original = {cell["d"]: cell for cell in cells if "\\" + args.original in cell["d"]}
    mutant = [cell for cell in cells if "\\" + args.mutant in cell["d"]]

    pairs = []
    unpaired = []
    for cell in mutant:
        twin = original.get(cell["d"].replace("\\" + args.mutant, "\\" + args.original))
        if twin is None or twin["width"] != cell["width"]:
            unpaired.append(cell["d"])
        elif not (cell["q"] in fixed and twin["q"] in fixed):
            pairs.append((twin, cell))
    if not pairs:
        sys.exit("no flip-flops of the mutant found")

    # The mutant reads its twin's value in the first step, its own after
    wires = ["  wire \\start_step"]
    added = ["  cell $initstate $start_step", "    connect \\Y \\start_step", "  end"]
    for index, (twin, cell) in enumerate(pairs):
        raw = f"\\start_raw_{index}"
        wires.append(f"  wire width {cell['width']} {raw}")
        added += [
            f"  cell $mux $start_select_{index}",
            f"    parameter \\WIDTH {cell['width']}",
            f"    connect \\A {raw}",
            f"    connect \\B {twin['q']}",
            f"    connect \\S \\start_step",
            f"    connect \\Y {cell['q']}",
            "  end",
        ]
        lines[cell["q_line"]] = f"    connect \\Q {raw}"

    # Registers that start cleared, as a reset edge leaves them
    cleared = 0
    for cell in cells:
        if any(cell["d"] == "\\" + args.original + name for name in args.clear):
            raw = f"\\start_raw_clear_{cleared}"
            wires.append(f"  wire width {cell['width']} {raw}")
            added += [
                f"  cell $mux $start_clear_{cleared}",
                f"    parameter \\WIDTH {cell['width']}",
                f"    connect \\A {raw}",
                f"    connect \\B {cell['width']}'{'0' * cell['width']}",
                f"    connect \\S \\start_step",
                f"    connect \\Y {cell['q']}",
                "  end",
            ]
            lines[cell["q_line"]] = f"    connect \\Q {raw}"
            cleared += 1
    if cleared != len(args.clear):
        sys.exit(f"found {cleared} of {len(args.clear)} registers to clear")

    end = max(n for n, line in enumerate(lines) if line == "end")
    lines[end:end] = added
    lines[modules[0] + 1:modules[0] + 1] = wires
    open(args.output, "w").write("\n".join(lines))
    bits = sum(cell["width"] for _, cell in pairs)
    print(f"{len(pairs)} flip-flops ({bits} bits) of the mutant start as their twins")
    print(f"{len(mutant) - len(pairs) - len(unpaired)} have a fixed start")
    # A flip-flop without a twin starts free, which can only add behaviour
    print(f"{len(unpaired)} have no twin and start free")
    print(f"{cleared} start cleared")
    for d in unpaired:
        print(f"  no twin: {d}")
    for twin, cell in pairs:
        print(f"  twin: {cell['d']}")


if __name__ == "__main__":
    main()
