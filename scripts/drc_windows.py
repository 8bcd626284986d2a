# ----------------------------------------------------------------------
# drc_windows.py    Windows of the die that DRC runs have checked
# ----------------------------------------------------------------------
#
#   python3 scripts/drc_windows.py --width W --height H RUN_FOLDER ...
#
# The sign-off's DRC clips the GDS to sampled windows of a grid of about
# 10 um, writes each clip as drc/windowN.gds and runs the deck on it. A
# clip holds the shapes of its window and a small halo, and a marker
# layer that spans the die. A clip keeps whole each shape that meets its
# window, so a long wire reaches out of it in one direction. The window
# is found as the intersection of the extents of the clip's dense layers
# (a fifth of the shapes of the densest or more), less the layer that
# spans the die, and mapped to the grid of ceil(W / 10) by ceil(H / 10)
# windows.

import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db


def window_of(path, die_width, die_height, columns, rows):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells")
    top = tops[0]
    extents = []
    for layer in layout.layer_indexes():
        extent = top.dbbox_per_layer(layer)
        if extent.empty():
            continue
        if extent.width() >= die_width - 1e-3 and extent.height() >= die_height - 1e-3:
            continue
        extents.append((top.shapes(layer).size(), extent))
    most = max((count for count, _ in extents), default=0)
    box = None
    for count, extent in extents:
        if count >= most / 5:
            box = extent if box is None else box & extent
    if box is None or box.empty():
        raise ValueError(f"{path}: no clipped layer, or the layers' extents do not meet")
    column = math.floor(box.center().x / (die_width / columns))
    row = math.floor(box.center().y / (die_height / rows))
    if not (0 <= column < columns and 0 <= row < rows):
        raise ValueError(f"{path}: centre {box.center()} lies outside the die")
    return column, row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--height", type=float, required=True)
    parser.add_argument("--size", type=float, default=10.0)
    parser.add_argument("folders", nargs="+")
    args = parser.parse_args()

    columns = math.ceil(args.width / args.size)
    rows = math.ceil(args.height / args.size)
    total = columns * rows
    checked = set()
    status = 0

    for folder in args.folders:
        clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")),
                       key=lambda name: int(re.search(r"window(\d+)\.gds$", name).group(1)))
        reports = glob.glob(os.path.join(folder, "drc", "window*.lyrdb"))
        if not clips or len(clips) != len(reports):
            print(f"FAIL {folder}: {len(clips)} clips and {len(reports)} reports")
            status = 1
            continue
        windows = set()
        for clip in clips:
            try:
                windows.add(window_of(clip, args.width, args.height, columns, rows))
            except ValueError as error:
                print(f"FAIL {error}")
                status = 1
        if len(windows) != len(clips):
            print(f"FAIL {folder}: {len(clips)} clips map to {len(windows)} windows")
            status = 1
        new = windows - checked
        checked |= windows
        print(f"{folder}: {len(windows)} windows, {len(new)} not checked before, {len(checked)} of {total} in all")

    missing = sorted(set((c, r) for c in range(columns) for r in range(rows)) - checked)
    print(f"windows checked: {len(checked)} of {total} ({columns} x {rows} of "
          f"{args.width / columns:.3f} x {args.height / rows:.3f} um)")
    if missing and len(missing) <= 40:
        print("not checked: " + " ".join(f"({c},{r})" for c, r in missing))
    return status


if __name__ == "__main__":
    sys.exit(main())
