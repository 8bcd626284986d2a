#!/usr/bin/env python3
# ----------------------------------------------------------------------
# apb_feedthrough.py    APB feedthrough delays of one copy
# ----------------------------------------------------------------------

import argparse

from apb_table import corner_tables
from check_results import finish, result

LIMIT_PS = 800.0
TARGET_PS = 300.0
LEAD_PS = (30.0, 100.0)


def worst(rows):
    """Slowest arc of a group, as (late ps, from, to)."""
    return max((late, source, sink) for (source, sink), (_, late) in rows.items())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--arcs", action="append", required=True, help="CORNER=TABLE")
    arguments = parser.parse_args()

    try:
        tables = corner_tables(arguments.arcs)
    except (OSError, ValueError) as error:
        result(False, "apb_feedthrough/inputs", str(error))
        finish()

    for corner, (arcs, edges, _) in tables.items():
        missing = [f"{source} to {sink}" for (kind, source, sink), values in arcs.items() if None in values]
        if missing:
            result(False, f"apb_feedthrough/arcs/{corner}", f"{len(missing)} arcs without a path: {', '.join(missing[:4])}")
            continue
        groups = {kind: {(source, sink): values for (k, source, sink), values in arcs.items() if k == kind}
                  for kind in ("forward", "return", "clock", "reset")}
        if not groups["forward"] or not groups["return"] or not groups["clock"]:
            result(False, f"apb_feedthrough/arcs/{corner}", "forward, return or clock arcs missing")
            continue

        # Each path against the limit and the design target
        for kind in ("forward", "reset", "return", "clock"):
            if not groups[kind]:
                continue
            late, source, sink = worst(groups[kind])
            count = len(groups[kind])
            for bound, name in ((LIMIT_PS, "limit"), (TARGET_PS, "target")):
                result(late <= bound, f"apb_feedthrough/{kind}/{name}/{corner}",
                       f"slowest {late:.1f} ps, {source} to {sink}, of {count} arcs, {name} {bound:g} ps")

        # pclk_s leads every forward signal of the bus at both its edges;
        # the earliest data against the latest clock and the latest data
        # against the earliest.
        clock_early, clock_late = next(iter(groups["clock"].values()))
        forward = {key: values for key, values in edges.items() if key[0] == "forward"}
        unmeasured = [f"{source} {edge}" for source, sink in groups["forward"] for edge in ("rise", "fall")
                      if None in forward.get(("forward", source, sink, edge), (None, None))]
        if unmeasured:
            result(False, f"apb_feedthrough/lead/{corner}",
                   f"{len(unmeasured)} forward edges without a path: {', '.join(unmeasured[:4])}")
            continue
        least = min((early - clock_late, f"{source} {edge}") for (_, source, _, edge), (early, _) in forward.items())
        most = max((late - clock_early, f"{source} {edge}") for (_, source, _, edge), (_, late) in forward.items())
        result(least[0] >= LEAD_PS[0] and most[0] <= LEAD_PS[1], f"apb_feedthrough/lead/{corner}",
               f"pclk_s leads by {least[0]:.1f} ps ({least[1]}) to {most[0]:.1f} ps ({most[1]}) "
               f"over {len(forward)} edges of {len(groups['forward'])} signals, "
               f"clock {clock_early:.1f} to {clock_late:.1f} ps, range {LEAD_PS[0]:g} to {LEAD_PS[1]:g} ps")
    finish()


if __name__ == "__main__":
    main()
