#!/usr/bin/env python3
# ----------------------------------------------------------------------
# tile_gds.py    Tile layout inside the top's GDS against its own
# ----------------------------------------------------------------------

# The tile's own sign-off judges its wells and taps on its own GDS. The
# top's GDS must hold exactly that layout in every tile instance, so that
# the tile's result covers the wells inside the top.

import argparse

import klayout.db as db

from check_results import finish, result

TILE = "sdd_tile"
TILES = 8
TAP = "TAPCELL_ASAP7_75t_R"


def read(path):
    layout = db.Layout()
    layout.read(path)
    return layout


def instances_of(cell, name):
    return sum(instance.size() for instance in cell.each_inst() if instance.cell.name == name)


def regions(layout, cell):
    layers = {}
    for index in layout.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.size():
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = db.Region(shapes).merged()
    return layers


def same_geometry(layout_a, cell_a, layout_b, cell_b):
    if cell_a is None or cell_b is None:
        return False
    a = regions(layout_a, cell_a)
    b = regions(layout_b, cell_b)
    return a.keys() == b.keys() and all((a[key] ^ b[key]).is_empty() for key in a)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-gds", required=True)
    parser.add_argument("--tile-gds", required=True)
    arguments = parser.parse_args()

    try:
        top = read(arguments.top_gds)
        tile = read(arguments.tile_gds)
    except RuntimeError as error:
        result(False, "tile_gds/inputs", str(error))
        finish()

    top_cell = top.top_cell()
    inner = top.cell(TILE)
    own = tile.cell(TILE)
    if inner is None or own is None:
        result(False, "tile_gds/cells", f"no cell {TILE} in {'the top' if inner is None else 'the tile'}'s GDS")
        finish()

    placed = instances_of(top_cell, TILE)
    result(placed == TILES, "tile_gds/instances", f"{placed} instances of {TILE} in {top_cell.name}, {TILES} expected")

    inner_taps = instances_of(inner, TAP)
    own_taps = instances_of(own, TAP)
    result(inner_taps == own_taps and own_taps > 0, "tile_gds/taps",
           f"{inner_taps} {TAP} in the top's {TILE}, {own_taps} in the tile's own GDS")

    # The top's GDS merge reads each kit cell twice, once from the kit and
    # once from the tile, which doubles its shapes in place. Layers are
    # therefore compared as merged regions, cell by cell, and the tile's
    # placements and own shapes one to one.
    placements = lambda cell: sorted((i.cell.name, str(i.cplx_trans), i.size()) for i in cell.each_inst())
    same_placements = placements(inner) == placements(own)
    result(same_placements, "tile_gds/placements",
           f"{sum(1 for _ in own.each_inst())} placements in the tile's own GDS, "
           f"{'all' if same_placements else 'not all'} found alike in the top's")

    differing = [name for name in sorted({i.cell.name for i in own.each_inst()} | {TILE})
                 if not same_geometry(top, top.cell(name), tile, tile.cell(name))]
    result(not differing, "tile_gds/geometry",
           f"{len(differing)} cells of the tile differ in their drawn layers"
           + (f": {', '.join(differing[:5])}" if differing else ""))

    finish()


if __name__ == "__main__":
    main()
