#!/usr/bin/env python3
# ----------------------------------------------------------------------
# mutate.py    Writes a mutated copy of one RTL file
# ----------------------------------------------------------------------

import argparse
import pathlib
import sys

# Each mutant: the file, the line that must hold the text, and the change
MUTANTS = {
    "tile13": ("sdd_lrp_search.sv", "late_found_clock", "(clk)", "(~clk)"),
    "tile105": ("sdd_lrp_search.sv", 41, "(|cycle[EARLY_LRPS-2:0])", "1'b1"),
    "tile105_low": ("sdd_lrp_search.sv", 41, "(|cycle[EARLY_LRPS-2:0])", "1'b0"),
}


def late_found_clock(lines):
    # The clock port of the found register in the late extraction loop
    start = next(n for n, line in enumerate(lines) if "g_extract" in line)
    found = next(n for n in range(start, len(lines)) if "u_found (" in lines[n])
    return next(n for n in range(found, len(lines)) if ".clk" in lines[n]) + 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    name, line, old, new = MUTANTS[args.mutant]
    lines = (pathlib.Path(args.rtl) / name).read_text().splitlines(keepends=True)
    if line == "late_found_clock":
        line = late_found_clock(lines)

    if lines[line - 1].count(old) != 1:
        sys.exit(f"{name}:{line}: expected '{old}' once, found: {lines[line - 1].strip()}")
    lines[line - 1] = lines[line - 1].replace(old, new)

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / name).write_text("".join(lines))
    print(f"{args.mutant}: {name}:{line}: {lines[line - 1].strip()}")


if __name__ == "__main__":
    main()
