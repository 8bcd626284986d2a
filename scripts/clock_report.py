#!/usr/bin/env python3
# ----------------------------------------------------------------------
# clock_report.py    Clock latency report of the hand-off
# ----------------------------------------------------------------------
#
#   python3 scripts/clock_report.py --reference TABLE --latency TABLE \
#     --run RUN --header TEXT > annex_sdd_clock_latency.rpt
#
# TABLE rows as written by clock_reference.tcl (functional mode) and by
# clock_latency.tcl.

import argparse
import sys

CLOCKS = ("clk", "pclk")
CORNERS = ("SS", "TT", "FF")


def fail(message):
    print(f"clock_report: {message}", file=sys.stderr)
    sys.exit(1)


def rows(path, size):
    found = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if len(words) != size:
            fail(f"{path}: unparsed line '{line.strip()}'")
        found.append(words)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--latency", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--header", required=True)
    args = parser.parse_args()

    target = {(words[0], words[2]): (float(words[6]), int(words[7]))
              for words in rows(args.reference, 8) if words[1] == "func"}
    flat = {(words[0], words[1]): words[2:] for words in rows(args.latency, 7)}
    for clock in CLOCKS:
        for corner in CORNERS:
            if (clock, corner) not in target or (clock, corner) not in flat:
                fail(f"no figures for {clock} at {corner}")

    print(f"# {args.header}")
    print(f"# Clock insertion of annex_sdd in the functional mode, rising edge, measured on {args.run}")
    print("# with the sign-off's parasitics. target_ps is the insertion delay target of each clock pin:")
    print("# the mean clock arrival over the macro's own registers, from which the port budgets and the")
    print("# hand-off constraints count. The DSP's clock tree must take it as the insertion delay of the")
    print("# macro's clock pin. The other columns are information only: the clock pins of every register")
    print("# of the top and its tiles, and for clk of every SRAM, flat and without derate.")
    print(f"{'# clock':<8} {'corner':<6} {'target_ps':>9} {'registers':>9} {'sinks':>6} {'earliest_ps':>11} "
          f"{'latest_ps':>9} {'skew_ps':>9} {'flat_mean_ps':>12}")
    for clock in CLOCKS:
        for corner in CORNERS:
            mean, registers = target[(clock, corner)]
            sinks, earliest, latest, skew, flat_mean = flat[(clock, corner)]
            print(f"{clock:<8} {corner:<6} {mean:9.1f} {registers:9d} {int(sinks):6d} {float(earliest):11.1f} "
                  f"{float(latest):9.1f} {float(skew):9.1f} {float(flat_mean):12.1f}")


if __name__ == "__main__":
    main()
