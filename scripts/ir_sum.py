#!/usr/bin/env python3
# ----------------------------------------------------------------------
# ir_sum.py    Static IR drop of tile and top added per rail
# ----------------------------------------------------------------------

import argparse
import json
import re

from check_results import finish, result

LIMIT_PCT = 3.0


def drops(report_path):
    """Drop of each supply net in percent, from the items drop/NET of the
    sign-off report's ir check, whose text starts with the value."""
    with open(report_path) as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("ir")
    if not check:
        raise ValueError(f"{report_path} has no ir check (verdict {report.get('verdict')}, not run: "
                         f"{'ir' in report.get('not_run', [])})")
    found = {}
    for item in check.get("items", []):
        match = re.match(r"drop/(\S+)$", item.get("name", ""))
        value = re.match(r"\s*([-+0-9.eE]+)\s*%", item.get("text", ""))
        if match and value:
            found[match.group(1)] = float(value.group(1))
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not found or figure is None:
        raise ValueError(f"{report_path} gives no drop per net or no ir_drop_pct ({check.get('status')})")
    if abs(max(found.values()) - figure) > 1e-3:
        raise ValueError(f"{report_path}: worst net {max(found.values()):g}% against ir_drop_pct {figure:g}%")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-report", required=True)
    parser.add_argument("--top-report", required=True)
    arguments = parser.parse_args()

    levels = {}
    for level, path in (("tile", arguments.tile_report), ("top", arguments.top_report)):
        try:
            levels[level] = drops(path)
        except (OSError, ValueError) as error:
            result(False, f"ir_sum/{level}", str(error))
    if len(levels) < 2:
        finish()

    rails = sorted(set(levels["tile"]) | set(levels["top"]))
    for rail in rails:
        if rail not in levels["tile"] or rail not in levels["top"]:
            result(False, f"ir_sum/{rail}", "reported at one level only")
            continue
        total = levels["tile"][rail] + levels["top"][rail]
        result(total <= LIMIT_PCT, f"ir_sum/{rail}",
               f"{total:.3f}% (tile {levels['tile'][rail]:.3f}% + top {levels['top'][rail]:.3f}%), "
               f"limit {LIMIT_PCT:g}%")
    finish()


if __name__ == "__main__":
    main()
