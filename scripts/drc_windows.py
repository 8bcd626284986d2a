# ----------------------------------------------------------------------
# drc_windows.py    Windows of the die that DRC runs have checked
# ----------------------------------------------------------------------
#
#   python3 scripts/drc_windows.py --width W --height H RUN_FOLDER ...
#
# The sign-off's DRC clips the GDS to sampled windows of a grid of about
# 10 um, writes each clip as drc/windowN.gds and runs the deck on it. A
# clip keeps whole each shape that meets its window and a small halo, so
# a long wire or strap reaches out of the window in one direction. Vias
# are small, so the extent of the clip's vias gives the window. Its
# centre is mapped to the grid of ceil(W / 10) by ceil(H / 10) windows.

import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db

# The kit's via layers, V0 to V8
VIA_LAYERS = {(18, 0), (21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0), (85, 0)}


def window_of(path, die_width, die_height, columns, rows):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path}: {len(tops)} top cells")
    top = tops[0]
    box = None
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        if (info.layer, info.datatype) not in VIA_LAYERS:
            continue
        extent = top.dbbox_per_layer(layer)
        if not extent.empty():
            box = extent if box is None else box + extent
    if box is None or box.empty():
        raise ValueError(f"{path}: no via in the clip")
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
