#!/usr/bin/env python3
# ----------------------------------------------------------------------
# handoff_sdc.py    Hand-off constraints of one mode and corner
# ----------------------------------------------------------------------
#
#   python3 scripts/handoff_sdc.py --mode-sdc SDC --ports-sdc SDC \
#     --reference TABLE --mode MODE --corner CORNER --run RUN \
#     --header TEXT --out OUT.sdc
#
# The committed constraints place each port delay at the register nearest
# the mean clock arrival, by a procedure of the sign-off tool. The hand-off
# constraints give that arrival as numbers instead, from the table that
# clock_reference.tcl wrote for the mode and corner, so that they read in
# any timer without other files.

import argparse
import re
import sys

CLOCKS = {"core": "clk", "apb": "pclk"}
SOURCE_LINE = re.compile(r"^source\s+\S*sdc\.tcl\s*$")
REFERENCE = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
DELAY = re.compile(r"^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(-?[\d.]+)\s+(.*)$")
INLINE = re.compile(r"^source\s+constraints/annex_sdd_ports\.sdc\s*$")
READS = re.compile(r"^\s*(source|read_\w+|open|exec|file|glob|load|package|include)\b|\[\s*(source|open|exec|file|glob|read)\b")


def fail(message):
    print(f"handoff_sdc: {message}")
    sys.exit(1)


def read_reference(path, mode, corner):
    """{clock: (pin, early, late, mean, registers)} of the mode and corner."""
    found = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if len(words) != 8:
            fail(f"{path}: unparsed line '{line.strip()}'")
        clock, row_mode, row_corner, pin = words[:4]
        if row_mode == mode and row_corner == corner:
            found[clock] = (pin, float(words[4]), float(words[5]), float(words[6]), int(words[7]))
    for clock in CLOCKS.values():
        if clock not in found:
            fail(f"{path}: no {clock} row for {mode} at {corner}")
    return found


def ps(value):
    return f"{value:.2f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode-sdc", required=True)
    parser.add_argument("--ports-sdc", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--header", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    reference = read_reference(args.reference, args.mode, args.corner)
    lines = []
    for line in open(args.mode_sdc).read().splitlines():
        if INLINE.match(line):
            lines.extend(open(args.ports_sdc).read().splitlines())
        else:
            lines.append(line)

    out = [f"# {args.header}"]
    variables = {}
    for line in lines:
        if SOURCE_LINE.match(line):
            continue
        match = REFERENCE.match(line)
        if match:
            variable, clock = match.groups()
            if CLOCKS.get(variable) != clock:
                fail(f"unexpected reference '{line}'")
            variables[variable] = clock
            pin, early, late, mean, registers = reference[clock]
            out += [
                f"# Insertion delay target of {clock} at {args.corner}: {mean:.1f} ps, the mean clock arrival",
                f"# over the macro's own registers ({registers}). Port delays on {clock} count from its",
                f"# arrival at {pin}, the register nearest that mean:",
                f"# {ps(early)} ps early and {ps(late)} ps late, in {args.mode} mode on {args.run} with the",
                f"# sign-off's parasitics. A delay adds or takes the late arrival on its -max",
                f"# and the early arrival on its -min, as a timer does with the reference pin.",
            ]
            continue
        match = DELAY.match(line)
        if match:
            command, variable, side, value, rest = match.groups()
            if variable not in variables:
                fail(f"'{line}' uses ${variable} before it is set")
            pin, early, late, _, _ = reference[variables[variable]]
            value = float(value)
            if command == "set_input_delay":
                value += late if side == "max" else early
            else:
                value -= late if side == "max" else early
            out.append(f"{command} -clock {variables[variable]} -{side} {ps(value)} {rest}")
            continue
        if "at_mean_arrival" in line or re.search(r"\$(core|apb)\b", line):
            fail(f"unconverted line '{line}'")
        if READS.search(line):
            fail(f"line reads a file: '{line}'")
        out.append(line)

    with open(args.out, "w") as handle:
        handle.write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
