#!/usr/bin/env python3
# ----------------------------------------------------------------------
# slvt_share.py    SLVT cells as a share of the whole macro
# ----------------------------------------------------------------------

import argparse
import re
from collections import Counter
from pathlib import Path

from check_results import finish, result

LIMIT_PCT = 25.0
TILES = 8

# Fill, decap and tap cells carry no logic and are left out of the count,
# which keeps the share from being diluted by them.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def masters(def_path):
    text = Path(def_path).read_text()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"no COMPONENTS in {def_path}")
    return Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M))


def logic_cells(counts):
    flavours = Counter()
    for master, count in counts.items():
        match = CELL.search(master)
        if match and not PHYSICAL.match(master):
            flavours[match.group(1)] += count
    return flavours


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tile-def", required=True)
    arguments = parser.parse_args()

    try:
        top = masters(arguments.top_def)
        tile = masters(arguments.tile_def)
    except (OSError, ValueError) as error:
        result(False, "slvt_share/inputs", str(error))
        finish()

    tiles = top.get("sdd_tile", 0)
    result(tiles == TILES, "slvt_share/tiles", f"{tiles} sdd_tile instances in the top, {TILES} expected")

    top_cells = logic_cells(top)
    tile_cells = logic_cells(tile)
    whole = Counter({flavour: top_cells[flavour] + TILES * tile_cells[flavour] for flavour in ("R", "L", "SL")})
    total = sum(whole.values())
    if total == 0:
        result(False, "slvt_share/cells", "no standard cells found")
        finish()
    share = 100.0 * whole["SL"] / total
    tile_share = 100.0 * tile_cells["SL"] / max(1, sum(tile_cells.values()))
    top_share = 100.0 * top_cells["SL"] / max(1, sum(top_cells.values()))
    result(share <= LIMIT_PCT, "slvt_share/macro",
           f"{share:.2f}% SLVT of {total} cells (RVT {whole['R']}, LVT {whole['L']}, SLVT {whole['SL']}), "
           f"limit {LIMIT_PCT:g}%; tile {tile_share:.2f}% of {sum(tile_cells.values())}, "
           f"top {top_share:.2f}% of {sum(top_cells.values())}")
    finish()


if __name__ == "__main__":
    main()
