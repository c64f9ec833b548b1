#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="a copy of a GDS with the tap cells of a box taken out")
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--tap-cell", required=True)
    parser.add_argument("--box", nargs=4, type=float, metavar=("LEFT", "BOTTOM", "RIGHT", "TOP"),
                        help="um; a tap cell whose centre lies inside is taken out (default: every tap cell)")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    box = db.DBox(*args.box) if args.box else None
    removed = []
    for instance in list(top.each_inst()):
        if instance.cell.name != args.tap_cell:
            continue
        centre = instance.dbbox().center()
        if box is None or box.contains(centre):
            removed.append(f"{centre.x:.3f},{centre.y:.3f}")
            instance.delete()
    if not removed:
        raise SystemExit("drc_latchup_plant: no tap cell in the box")
    layout.write(args.out)
    print(f"drc_latchup_plant: {len(removed)} tap cells taken out: {' '.join(removed[:20])}"
          + (" ..." if len(removed) > 20 else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
