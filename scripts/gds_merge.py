"""Stream the final DEF with the kit's cell layouts into one GDS.

Usage: gds_merge.py DEF GDS TOP LYT LEF... -- CELL_GDS...
"""

import re
import sys

import klayout.db as db

# V1 to V7, the via layers of signal routing in the platform's layer map
VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75)


def main(arguments):
    def_file, gds_file, top_name, technology_file = arguments[:4]
    split = arguments.index("--")
    lef_files = arguments[4:split]
    cell_files = arguments[split + 1:]

    # the LEF list is given whole, so that vias and cells do not depend on the DEF's folder
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(top_name)
    if top is None:
        sys.exit(f"gds_merge: {def_file} has no cell {top_name}")

    # cells drawn from LEF are emptied and filled from the kit's GDS; the DEF's own vias stay
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for cell_file in cell_files:
        layout.read(cell_file)

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged.create_cell(top_name).copy_tree(top)

    # the kit ships no layout for the fakeram macros, so they stay black boxes of their LEF size
    empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty())
    missing = [name for name in empty if not re.match(r"fakeram", name)]
    if missing:
        sys.exit(f"gds_merge: no layout for {', '.join(missing)}")

    # a via layer without shapes means that the vias were lost in the LEF/DEF read
    merged_top = merged.cell(top_name)
    for number in VIA_LAYERS:
        index = merged.find_layer(number, 0)
        if index is None or merged_top.begin_shapes_rec(index).at_end():
            sys.exit(f"gds_merge: the via layer {number}/0 is empty")

    # no time stamps, so that one layout always gives the same file
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    merged.write(gds_file, options)
    print(f"gds_merge: {gds_file}, {merged.cells()} cells, black boxes: {', '.join(empty) or 'none'}")


if __name__ == "__main__":
    main(sys.argv[1:])
