# ----------------------------------------------------------------------
# apb_table.py    Reader of the APB arc tables
# ----------------------------------------------------------------------

from pathlib import Path


def read_table(path):
    """Rows of apb_arcs.tcl: arcs by (kind, from, to), the same arcs by
    edge of the input as (kind, from, to, edge), and own figures by
    (kind, port), each as (early, late) in ps or None."""
    arcs, edges, own = {}, {}, {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split("\t")
        size = {"arc": 6, "edge": 7, "own": 5}.get(words[0])
        if size is None or len(words) != size:
            raise ValueError(f"{path}, line {number}: not a row of the arc table")
        values = tuple(None if word == "none" else float(word) for word in words[-2:])
        if words[0] == "arc":
            arcs[(words[1], words[2], words[3])] = values
        elif words[0] == "edge":
            edges[(words[1], words[2], words[3], words[4])] = values
        else:
            own[(words[1], words[2])] = values
    if not arcs:
        raise ValueError(f"{path} holds no arcs")
    return arcs, edges, own


def corner_tables(items):
    """CORNER=PATH arguments to {corner: (arcs, edges, own)}."""
    tables = {}
    for item in items:
        corner, path = item.split("=", 1)
        tables[corner] = read_table(path)
    return tables
