"""Read back the hand-off GDS and hold every shape of its top cell inside the abstract's outline.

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

    # every shape of every layer inside the outline, and the outline filled to its edges
    top = layout.top_cell()
    outline = db.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu))
    outside = []
    layers = 0
    for index in layout.layer_indexes():
        box = top.bbox_per_layer(index)
        if box.empty():
            continue
        layers += 1
        if not outline.contains(box.p1) or not outline.contains(box.p2):
            info = layout.get_info(index)
            outside.append(f"{info.layer}/{info.datatype} {box.to_dtype(layout.dbu)}")
    box = top.dbbox()
    message = (f"{gds_file} reads with top cell {top_name}, {layout.cells()} cells, {layers} layers, "
               f"box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um")
    if outside:
        sys.exit(f"views: FAIL {message}, layers outside the abstract's {width} x {height} um: {', '.join(outside)}")
    if top.bbox() != outline:
        sys.exit(f"views: FAIL {message}, against the abstract's {width} x {height} um")
    print(f"views: {message}, no shape outside the abstract's {width} x {height} um")


if __name__ == "__main__":
    main(*sys.argv[1:])
