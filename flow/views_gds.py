"""Read back the hand-off GDS and hold its top cell to the abstract's size.

Usage: views_gds.py GDS LEF TOP
"""

import re
import sys

import klayout.db as db


def main(gds_file, lef_file, top_name):
    layout = db.Layout()
    layout.read(gds_file)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        sys.exit(f"views: FAIL {gds_file} has the top cells {tops}, not {top_name} alone")

    with open(lef_file) as lef:
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
    if size is None:
        sys.exit(f"views: FAIL {lef_file} gives no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    # supply straps may end a few nanometres past the die, so the box is compared to 0.05 um
    box = layout.top_cell().dbbox()
    edges = (box.left, box.bottom, box.right - width, box.top - height)
    layers = sum(1 for index in layout.layer_indexes() if not layout.top_cell().bbox_per_layer(index).empty())
    message = (f"{gds_file} reads with top cell {top_name}, {layout.cells()} cells, {layers} layers, "
               f"box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")
    if max(abs(edge) for edge in edges) > 0.05:
        sys.exit(f"views: FAIL {message}, against the abstract's {width} x {height} um")
    print(f"views: {message}")


if __name__ == "__main__":
    main(*sys.argv[1:])
