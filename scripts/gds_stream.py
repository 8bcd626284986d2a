# ----------------------------------------------------------------------
# gds_stream.py    GDS of a routed level, each cell once, no time stamps
# ----------------------------------------------------------------------
#
# Run inside KLayout:
#   klayout -zz -r scripts/gds_stream.py -rd tech=LYT -rd def_file=DEF \
#     -rd top=NAME -rd cells="KIT.gds ..." -rd blocks="BLOCK.gds ..." \
#     -rd allow_empty=REGEX -rd out=OUT.gds
#
# The DEF is read through the technology's LEF and DEF settings, which
# give every placed cell as an empty cell of the LEF's name. The kit's
# GDS files then fill those cells. A hardened block's GDS holds its own
# copy of each kit cell it places: it is read with the setting that a
# cell of a name already present is replaced, not added to, so that each
# kit cell's shapes stand once in the result and stay equal to the kit's
# layout. Reading with the default setting adds the block's copy to the
# kit's, which draws every shared cell twice.
#
# The result is written without the GDS time stamps, so that the same
# layout gives the same bytes. The tile is streamed without blocks.

import re
import sys

import pya


def fail(message):
    print(f"gds_stream: {message}")
    sys.exit(1)


def main():
    g = globals()
    for name in ("tech", "def_file", "top", "cells", "out"):
        if name not in g or not g[name]:
            fail(f"-rd {name}=... is missing")
    blocks = g.get("blocks", "") or ""
    allow_empty = g.get("allow_empty", "") or ""

    technology = pya.Technology()
    technology.load(tech)
    options = technology.load_layout_options

    layout = pya.Layout()
    layout.read(def_file, options)
    top_cell = layout.cell(top)
    if top_cell is None:
        fail(f"the DEF has no cell {top}")

    # Empty every cell that the DEF made from a LEF macro; the vias that
    # the DEF reader draws stay.
    for cell in layout.each_cell():
        if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()

    for path in cells.split():
        print(f"gds_stream: kit cells from {path}")
        layout.read(path)

    replace = pya.LoadLayoutOptions()
    replace.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    for path in blocks.split():
        print(f"gds_stream: block from {path}, replacing cells of the same name")
        layout.read(path, replace)

    result = pya.Layout()
    result.dbu = layout.dbu
    result.create_cell(top).copy_tree(layout.cell(top))

    errors = 0
    pattern = re.compile(allow_empty) if allow_empty else None
    for cell in result.each_cell():
        if cell.is_empty():
            if pattern is not None and pattern.match(cell.name):
                print(f"gds_stream: cell {cell.name} has no layout, as allowed")
            else:
                print(f"gds_stream: ERROR: cell {cell.name} has no layout")
                errors += 1
        if cell.name != top and cell.parent_cells() == 0:
            print(f"gds_stream: ERROR: cell {cell.name} is placed nowhere")
            errors += 1

    # Each cell name once, each cell's shapes once: a cell of the kit
    # must hold as many shapes as the kit's own copy.
    kit = pya.Layout()
    for path in cells.split():
        kit.read(path)
    kit_shapes = {}
    for cell in kit.each_cell():
        kit_shapes[cell.name] = sum(cell.shapes(li).size() for li in kit.layer_indexes())
    compared = 0
    for cell in result.each_cell():
        if cell.name in kit_shapes:
            count = sum(cell.shapes(li).size() for li in result.layer_indexes())
            compared += 1
            if count != kit_shapes[cell.name]:
                print(f"gds_stream: ERROR: cell {cell.name} has {count} shapes, the kit's has {kit_shapes[cell.name]}")
                errors += 1
    if compared == 0:
        print("gds_stream: ERROR: no cell of the kit was found in the result")
        errors += 1
    print(f"gds_stream: {compared} kit cells hold the kit's shape counts")

    if errors:
        fail(f"{errors} errors, nothing written")

    save = pya.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    save.gds2_libname = top
    result.write(out, save)
    print(f"gds_stream: wrote {out} with {result.cells()} cells")


main()
