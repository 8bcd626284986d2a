#!/usr/bin/env python3
# ----------------------------------------------------------------------
# tile_channels.py    Routed tile utilization and channels between tiles
# ----------------------------------------------------------------------

import argparse
import re
from pathlib import Path

from check_results import finish, result

# The band holds the cells that repair, the clock tree and hold repair
# add after placement, about 5% of the area.
UTILIZATION_TARGET = 52.0
UTILIZATION_BAND = 4.0
CHANNEL_LIMIT_UM = 10.0
TILES = 8

SPACER = re.compile(r"^(FILLER|DECAP)")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    rows = [(float(x) / units, float(y) / units, int(count) * float(step) / units)
            for x, y, count, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M)]
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    components = []
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name, master, float(x) / units, float(y) / units, orient))
        elif re.search(r"-\s+\S+\s+\S+", entry):
            components.append((None, None, None, None, None))
    return rows, components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell LEFs and the tile's abstract")
    arguments = parser.parse_args()

    try:
        sizes = lef_sizes(arguments.lef)
        tile_rows, tile_cells = read_def(arguments.tile_def)
        _, top_cells = read_def(arguments.top_def)
    except (OSError, AttributeError) as error:
        result(False, "tile_channels/inputs", f"{type(error).__name__}: {error}")
        finish()

    # Utilization of the routed tile
    unplaced = [c for c in tile_cells if c[0] is None]
    unknown = sorted({c[1] for c in tile_cells if c[1] is not None and c[1] not in sizes})
    row_height = min((b[1] - a[1] for a, b in zip(sorted(tile_rows, key=lambda r: r[1]), sorted(tile_rows, key=lambda r: r[1])[1:]) if b[1] > a[1]), default=0.0)
    core_area = sum(width * row_height for _, _, width in tile_rows)
    cell_area = sum(sizes[c[1]][0] * sizes[c[1]][1] for c in tile_cells
                    if c[1] in sizes and not SPACER.match(c[1]))
    if unplaced or unknown or core_area <= 0:
        result(False, "tile_channels/utilization",
               f"{len(unplaced)} unplaced cells, masters without LEF {unknown[:4]}, core {core_area:.1f} um2")
    else:
        utilization = 100.0 * cell_area / core_area
        result(abs(utilization - UTILIZATION_TARGET) <= UTILIZATION_BAND, "tile_channels/utilization",
               f"{utilization:.2f}% ({cell_area:.1f} um2 of cells in a {core_area:.1f} um2 core), "
               f"target {UTILIZATION_TARGET:g} +- {UTILIZATION_BAND:g}")

    # Channels between the tiles of the routed top
    tiles = []
    for name, master, x, y, orient in top_cells:
        if master == "sdd_tile":
            if name is None or master not in sizes:
                result(False, "tile_channels/tiles", f"tile {name} unplaced or without a LEF size")
                finish()
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            tiles.append((name, x, y, x + width, y + height))
    if len(tiles) != TILES:
        result(False, "tile_channels/tiles", f"{len(tiles)} placed tiles, {TILES} expected")
        finish()

    gaps = []
    for a in tiles:
        east = [b for b in tiles if b[1] >= a[3] - 1e-6 and min(a[4], b[4]) > max(a[2], b[2])]
        north = [b for b in tiles if b[2] >= a[4] - 1e-6 and min(a[3], b[3]) > max(a[1], b[1])]
        if east:
            b = min(east, key=lambda t: t[1])
            gaps.append((b[1] - a[3], a[0], b[0]))
        if north:
            b = min(north, key=lambda t: t[2])
            gaps.append((b[2] - a[4], a[0], b[0]))
    overlaps = [(a[0], b[0]) for a in tiles for b in tiles if a < b and
                min(a[3], b[3]) > max(a[1], b[1]) + 1e-6 and min(a[4], b[4]) > max(a[2], b[2]) + 1e-6]
    widest = max(gaps) if gaps else None
    ok = widest is not None and widest[0] <= CHANNEL_LIMIT_UM + 1e-6 and not overlaps and len(gaps) >= 10
    detail = (f"widest {widest[0]:.3f} um between {widest[1]} and {widest[2]}, narrowest {min(gaps)[0]:.3f} um, "
              f"{len(gaps)} channels, limit {CHANNEL_LIMIT_UM:g} um" if widest else "no neighbouring tiles")
    if overlaps:
        detail += f", overlapping {overlaps[:3]}"
    result(ok, "tile_channels/channels", detail)
    finish()


if __name__ == "__main__":
    main()
