#!/usr/bin/env python3
# ----------------------------------------------------------------------
# apb_stack.py    Read and write of the lowest of eight stacked copies
# ----------------------------------------------------------------------

import argparse

from apb_table import corner_tables
from check_results import finish, result

PERIOD_PS = 10000.0
DSP_BUDGET_PS = 4500.0
COPIES_ABOVE = 7
LATE = 1.05
EARLY = 0.95


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--arcs", action="append", required=True, help="CORNER=TABLE")
    arguments = parser.parse_args()

    try:
        tables = corner_tables(arguments.arcs)
    except (OSError, ValueError) as error:
        result(False, "apb_stack/inputs", str(error))
        finish()

    for corner, (arcs, _, own) in tables.items():
        by_end = {(kind, sink): values for (kind, source, sink), values in arcs.items()}
        clock = by_end.get(("clock", "pclk_s"), (None, None))
        if None in clock:
            result(False, f"apb_stack/clock/{corner}", "no pclk to pclk_s arc")
            continue
        clock_early, clock_late = clock

        # Read of copy 7: the clock passes seven copies, the response
        # leaves copy 7's register and climbs seven OR stages to the DSP.
        read = []
        missing = []
        for (kind, port), (response_early, response_late) in own.items():
            if kind != "response":
                continue
            climb = by_end.get(("return", port), (None, None))
            if None in climb or response_late is None or response_early is None:
                missing.append(port)
                continue
            late = LATE * COPIES_ABOVE * clock_late + response_late + LATE * COPIES_ABOVE * climb[1]
            early = EARLY * COPIES_ABOVE * clock_early + response_early + EARLY * COPIES_ABOVE * climb[0]
            read.append((PERIOD_PS - DSP_BUDGET_PS - late, early, port, late))
        if missing or not read:
            result(False, f"apb_stack/read/{corner}", f"no response or return arc for {', '.join(missing[:4]) or 'any port'}")
        else:
            setup = min(read)
            hold = min(read, key=lambda entry: entry[1])
            result(setup[0] >= 0, f"apb_stack/read_setup/{corner}",
                   f"slack {setup[0]:.1f} ps at the DSP for {setup[2]} of copy 7, arriving {setup[3]:.1f} ps after "
                   f"pclk against {PERIOD_PS - DSP_BUDGET_PS:g} ps, {len(read)} response ports")
            result(hold[1] >= 0, f"apb_stack/read_hold/{corner}",
                   f"earliest response {hold[1]:.1f} ps after pclk at the DSP ({hold[2]}), at least 0")

        # Write of copy 7: each forward input passes seven copies, psel[0]
        # of copy 7 being psel[7] of copy 0, shifted one bit per copy.
        forward = {sink: (source, values) for (kind, source, sink), values in arcs.items() if kind == "forward"}
        by_source = {source: (sink, values) for sink, (source, values) in forward.items()}
        write_setup, write_hold, broken = [], [], []
        for (kind, port), (setup_slack, hold_slack) in own.items():
            if kind != "input" or setup_slack is None or hold_slack is None:
                continue
            path = []
            if port.startswith("apb_n_psel["):
                bit = int(port[len("apb_n_psel["):-1])
                if bit != 0:
                    continue
                sources = [f"apb_n_psel[{b}]" for b in range(COPIES_ABOVE, 0, -1)]
            else:
                sources = [port] * COPIES_ABOVE
            for source in sources:
                if source not in by_source or None in by_source[source][1]:
                    broken.append(source)
                    break
                path.append(by_source[source][1])
            if len(path) != COPIES_ABOVE:
                continue
            lag = sum(LATE * late - EARLY * clock_early for _, late in path)
            gain = sum(EARLY * early - LATE * clock_late for early, _ in path)
            write_setup.append((setup_slack - lag, port, lag))
            write_hold.append((hold_slack + gain, port, gain))
        if broken or not write_setup:
            result(False, f"apb_stack/write/{corner}", f"no forward arc for {', '.join(sorted(set(broken))[:4]) or 'any input'}")
        else:
            setup = min(write_setup)
            hold = min(write_hold)
            result(setup[0] >= 0, f"apb_stack/write_setup/{corner}",
                   f"slack {setup[0]:.1f} ps at copy 7 for {setup[1]}, of which {-setup[2]:+.1f} ps from the seven "
                   f"copies above, {len(write_setup)} input ports")
            result(hold[0] >= 0, f"apb_stack/write_hold/{corner}",
                   f"slack {hold[0]:.1f} ps at copy 7 for {hold[1]}, of which {hold[2]:+.1f} ps from the seven "
                   f"copies above")
    finish()


if __name__ == "__main__":
    main()
