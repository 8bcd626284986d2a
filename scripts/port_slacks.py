#!/usr/bin/env python3
# ----------------------------------------------------------------------
# port_slacks.py    Sign-off port slacks against the hand-off views
# ----------------------------------------------------------------------
#
#   python3 scripts/port_slacks.py paths --facts STA.tsv --out PATHS
#   python3 scripts/port_slacks.py compare --facts STA.tsv --slacks SLACKS \
#     --item MODE/CORNER [--limit PS]
#
# The sign-off's timing run of a mode and corner writes one slack row for
# each endpoint, with its startpoint. A port path is one whose endpoint
# or startpoint is a port of the macro. "paths" lists them for
# handoff_timing.tcl; "compare" holds the slacks that it found on the
# hand-off views to the sign-off's.

import argparse
import sys

from check_results import finish, result


def read_facts(path):
    """Port names and the port rows {(side, endpoint, startpoint): slack ps}."""
    ports = set()
    rows = []
    for number, line in enumerate(open(path), 1):
        words = line.rstrip("\n").split("\t")
        if words[0] == "port":
            ports.add(words[1])
        elif words[0] == "slack":
            if len(words) != 7 or words[1] not in ("max", "min"):
                raise ValueError(f"{path}, line {number}: unparsed slack row")
            rows.append((words[1], words[5], words[6], float(words[4]) * 1000.0, words[3] == "1"))
    if not ports or not rows:
        raise ValueError(f"{path}: {len(ports)} ports and {len(rows)} slack rows")
    found = {}
    for side, endpoint, startpoint, slack, on_port in rows:
        if on_port or endpoint in ports or startpoint in ports:
            found[(side, endpoint, startpoint)] = slack
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("paths", "compare"))
    parser.add_argument("--facts", required=True)
    parser.add_argument("--out")
    parser.add_argument("--slacks")
    parser.add_argument("--item", default="")
    parser.add_argument("--limit", type=float, default=2.0)
    args = parser.parse_args()

    if args.action == "paths":
        found = read_facts(args.facts)
        with open(args.out, "w") as handle:
            for side, endpoint, startpoint in sorted(found):
                handle.write(f"{side} {endpoint} {startpoint}\n")
        print(f"port_slacks: {len(found)} port paths written to {args.out}")
        return

    name = f"port_slacks/{args.item}"
    try:
        signoff = read_facts(args.facts)
        handoff = {}
        for number, line in enumerate(open(args.slacks), 1):
            words = line.rstrip("\n").split("\t")
            if len(words) != 4:
                raise ValueError(f"{args.slacks}, line {number}: unparsed")
            handoff[tuple(words[:3])] = None if words[3] == "none" else float(words[3])
    except (OSError, ValueError) as error:
        result(False, f"{name}/inputs", str(error))
        finish()

    for side, label in (("max", "setup"), ("min", "hold")):
        keys = [key for key in signoff if key[0] == side]
        missing = [key for key in keys if handoff.get(key) is None]
        gaps = sorted(((abs(handoff[key] - signoff[key]), key) for key in keys if handoff.get(key) is not None),
                      reverse=True)
        worst_signoff = min((signoff[key] for key in keys), default=None)
        worst_handoff = min((handoff[key] for key in keys if handoff.get(key) is not None), default=None)
        if not keys:
            result(False, f"{name}/{label}", "no port path in the sign-off's report")
            continue
        largest, (_, endpoint, startpoint) = gaps[0] if gaps else (float("inf"), (None, "-", "-"))
        result(not missing and largest <= args.limit, f"{name}/{label}",
               f"{len(keys)} port paths, {len(missing)} not found on the hand-off views; largest difference "
               f"{largest:.2f} ps ({startpoint} to {endpoint}), limit {args.limit:g} ps; worst slack "
               f"{worst_signoff:.1f} ps at sign-off, {worst_handoff if worst_handoff is None else round(worst_handoff, 1)} ps "
               f"from the hand-off views")
    finish()


if __name__ == "__main__":
    main()
