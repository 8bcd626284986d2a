# ----------------------------------------------------------------------
# apb_table.py    Reader of the APB arc tables
# ----------------------------------------------------------------------

from pathlib import Path


def read_table(path):
    """Rows of apb_arcs.tcl: arcs by (kind, from, to) and own figures by
    (kind, port), each as (early, late) in ps or None."""
    arcs, own = {}, {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split("\t")
        values = tuple(None if word == "none" else float(word) for word in words[-2:])
        if words[0] == "arc":
            arcs[(words[1], words[2], words[3])] = values
        elif words[0] == "own":
            own[(words[1], words[2])] = values
    if not arcs:
        raise ValueError(f"{path} holds no arcs")
    return arcs, own


def corner_tables(items):
    """CORNER=PATH arguments to {corner: (arcs, own)}."""
    tables = {}
    for item in items:
        corner, path = item.split("=", 1)
        tables[corner] = read_table(path)
    return tables
