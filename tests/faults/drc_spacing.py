#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

# ASAP7 GDS layers of M2 (horizontal) and M3 (vertical) and the width of their tracks
LAYERS = (("M2", (20, 0), True), ("M3", (30, 0), False))
WIDTH = 0.018


def fail(text):
    raise SystemExit(f"drc_spacing: {text}")


def candidates(top, layer, area):
    # signal wires that lie wholly in the window first, then the supply rails that cross it,
    # each nearest the window's centre first
    region = db.Region(top.shapes(layer))
    groups = (region.inside(db.Region(area)), region & db.Region(area))
    centre = area.center()
    return [wire for group in groups for wire in sorted(group.each(), key=lambda wire: wire.bbox().center().distance(centre))]


def plant(layout, top, window, gap, length, bar_width):
    # a new bar parallel to a wire of the top, gap um from it, where it meets no other shape of the layer
    dbu = layout.dbu
    area = db.Box(*(round(value / dbu) for value in window))
    width = round(WIDTH / dbu)
    thick = round(bar_width / dbu)
    span = round(length / dbu)
    space = round(gap / dbu)
    for name, key, horizontal in LAYERS:
        layer = layout.find_layer(*key)
        if layer is None:
            continue
        everything = db.Region(top.begin_shapes_rec_touching(layer, area))
        for wire in candidates(top, layer, area):
            box = wire.bbox()
            thickness = box.height() if horizontal else box.width()
            run = box.width() if horizontal else box.height()
            if not wire.is_box() or thickness != width or run < span + round(0.1 / dbu):
                continue
            for side in (1, -1):
                if horizontal:
                    low = box.top + space if side > 0 else box.bottom - space - thick
                    start = box.center().x - span // 2
                    bar = db.Box(start, low, start + span, low + thick)
                else:
                    low = box.right + space if side > 0 else box.left - space - thick
                    start = box.center().y - span // 2
                    bar = db.Box(low, start, low + thick, start + span)
                if not area.contains(bar.p1) or not area.contains(bar.p2):
                    continue
                # clear of every other shape of the layer by more than the gap planted
                keep = db.Region(bar).sized(round(0.05 / dbu))
                if (everything & keep).area() > (db.Region(box) & keep).area():
                    continue
                top.shapes(layer).insert(bar)
                return name, box.to_dtype(dbu), bar.to_dtype(dbu)
    fail(f"no free place beside an M2 or M3 wire in the window {window}")


def main():
    parser = argparse.ArgumentParser(description="copies a GDS with metal bars planted closer than spacing allows")
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"),
                        help="windows of sign-off's drc across and up the die")
    parser.add_argument("--window", action="append", required=True, help="grid place column,row of a plant")
    parser.add_argument("--gap", type=float, default=0.010, help="um between the wire and the planted bar")
    parser.add_argument("--length", type=float, default=0.200, help="um of the planted bar")
    # The deck's M2.S.1 and M3.S.1 leave out a marker that touches an edge of 36 nm or less, so a
    # bar of one track's width at a wire's side goes unmarked. The bar is made wider than that.
    parser.add_argument("--width", type=float, default=0.054, help="um across the planted bar")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    if len(layout.top_cells()) != 1:
        fail(f"{args.gds} has {len(layout.top_cells())} top cells")
    top = layout.top_cells()[0]
    width = args.die[0] / args.grid[0]
    height = args.die[1] / args.grid[1]
    for token in args.window:
        match = re.fullmatch(r"(\d+),(\d+)", token)
        if not match:
            fail(f"not a grid place (column,row): {token}")
        column, row = int(match.group(1)), int(match.group(2))
        if not (column < args.grid[0] and row < args.grid[1]):
            fail(f"{token} lies off the grid")
        window = (column * width, row * height, (column + 1) * width, (row + 1) * height)
        name, wire, bar = plant(layout, top, window, args.gap, args.length, args.width)
        print(f"drc_spacing: window {token}: {name} bar {bar} planted {args.gap * 1000:.0f} nm from the wire {wire}")
    layout.write(args.out)


if __name__ == "__main__":
    sys.exit(main())
