"""Lists the standard cells whose layout differs between two GDS libraries.

Usage: $PYTHON_EXE scripts/cell_gds_diff.py FIRST.gds SECOND.gds [CELL ...]

For each cell in both libraries it compares the merged shapes of every layer
(an XOR of the two, hierarchy flattened) and prints one line per cell and
layer that differs, then the cells found in only one library. With CELL
arguments, it prints only those cells' differences. It exits 1 when any
named cell differs (or, with no names, when any cell differs), and 2 when a
library cannot be read or holds no cells.
"""
import sys

import klayout.db as db


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:  # a missing or unreadable file
        print(f"cell_gds_diff: cannot read {path}: {error}", file=sys.stderr)
        sys.exit(2)
    cells = {cell.name: cell for cell in layout.each_cell()}
    if not cells:
        print(f"cell_gds_diff: {path} holds no cells", file=sys.stderr)
        sys.exit(2)
    return layout, cells


def main():
    if len(sys.argv) < 3:
        print(__doc__, file=sys.stderr)
        sys.exit(2)
    first, first_cells = read(sys.argv[1])
    second, second_cells = read(sys.argv[2])
    names = set(sys.argv[3:])
    for name in names - (set(first_cells) | set(second_cells)):
        print(f"cell_gds_diff: {name} is in neither library", file=sys.stderr)
        sys.exit(2)

    infos = {}
    for layout in (first, second):
        for index in layout.layer_indexes():
            infos.setdefault(str(layout.get_info(index)), layout.get_info(index))

    differing = set()
    for name in sorted(set(first_cells) & set(second_cells)):
        for key, info in sorted(infos.items()):
            regions = []
            for layout, cells in ((first, first_cells), (second, second_cells)):
                index = layout.find_layer(info)
                region = db.Region()
                if index is not None:
                    region = db.Region(cells[name].begin_shapes_rec(index))
                regions.append(region)
            xor = regions[0] ^ regions[1]
            if not xor.is_empty():
                differing.add(name)
                if not names or name in names:
                    print(f"differs {name} layer {key} area {xor.area() / 1e6:.4f} um2")
    for label, only in (("first", set(first_cells) - set(second_cells)),
                        ("second", set(second_cells) - set(first_cells))):
        for name in sorted(only):
            print(f"only_in_{label} {name}")
    counted = differing & names if names else differing
    print(f"cell_gds_diff: {len(differing)} cells differ, {len(counted)} of them named"
          if names else f"cell_gds_diff: {len(differing)} cells differ")
    sys.exit(1 if counted else 0)


main()
