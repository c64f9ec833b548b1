#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

# the platform's M4 track pitch and wire width; a DEF wire ends half a width past its last point
M4_PITCH = 0.048
M4_WIDTH = 0.024


def fail(text):
    raise SystemExit(f"drc_tip: {text}")


def read_def(path, lefs, technology_file):
    # every M4 shape of the DEF on the GDS layer, the routed wires with their nets
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_net_names = True
    config.net_property_name = "net"
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_via_geometry = True
    for switch in ("produce_labels", "produce_pins", "produce_cell_outlines", "produce_placement_blockages",
                   "produce_regions", "produce_blockages", "produce_obstructions"):
        setattr(config, switch, False)
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(path, options)
    return layout


def main():
    parser = argparse.ArgumentParser(description="copies a DEF with the M4 wire end of one signal net drawn to a tip "
                                                 "to tip gap from another net's wire end on the adjacent track")
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    parser.add_argument("--lef", nargs="+", required=True, help="the tech LEF and the LEFs of the cells and macros")
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology, for its LEF/DEF layer map")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"),
                        help="windows of sign-off's drc across and up the die")
    parser.add_argument("--window", action="append", required=True, help="grid places column,row allowed for the "
                                                                         "plant, tried in turn")
    parser.add_argument("--drawn", help="grid places that sign-off drew, as drc_windows.py --drawn-out writes them; "
                                        "the plant goes only into one of them")
    parser.add_argument("--gap", type=float, default=0.020, help="um between the two tips")
    parser.add_argument("--longest", type=float, default=1.0, help="um that the wire may be drawn at most")
    parser.add_argument("--plant-out", required=True, help="file for the grid place and the two nets of the plant")
    args = parser.parse_args()

    width = args.die[0] / args.grid[0]
    height = args.die[1] / args.grid[1]
    windows = []
    for token in args.window:
        match = re.fullmatch(r"(\d+),(\d+)", token)
        if not match:
            fail(f"not a grid place (column,row): {token}")
        place = (int(match.group(1)), int(match.group(2)))
        if not (place[0] < args.grid[0] and place[1] < args.grid[1]):
            fail(f"{token} lies off the {args.grid[0]} x {args.grid[1]} grid")
        windows.append(place)
    if args.drawn:
        drawn = {tuple(int(value) for value in line.split()[0].split(",")) for line in open(args.drawn) if line.strip()}
        windows = [place for place in windows if place in drawn]
        if not windows:
            fail(f"none of {' '.join(args.window)} is drawn by sign-off ({args.drawn})")

    text = open(args.def_in).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"{args.def_in} has no NETS section")
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    signal = {match.group(1) for match in re.finditer(r"^\s*- (\S+)[^;]*?\+ USE SIGNAL", text[start:end], re.M | re.S)}

    layout = read_def(args.def_in, args.lef, args.tech)
    top = layout.top_cell()
    index = layout.find_layer(40, 0)
    if index is None:
        fail(f"{args.def_in} has no M4")
    dbu = layout.dbu
    wires = {}
    for shape in top.shapes(index).each():
        net = shape.property("net")
        if net in signal:
            wires.setdefault(net, db.Region()).insert(shape.polygon)

    # Ends of a signal net's horizontal M4 wire that face, on the adjacent track, the west end of
    # another signal net's wire: the first net's wire is drawn east to the gap from that end. The
    # new piece must keep clear of every M4 shape but the two wires and their vias on its own and
    # both adjacent tracks, so that the tip to tip pair is the plant's only new marker.
    pitch = round(M4_PITCH / dbu)
    gap = round(args.gap / dbu)
    longest = round(args.longest / dbu)
    clear = round(0.060 / dbu)
    ends = []
    for net, region in wires.items():
        for polygon in region.merged().each():
            box = polygon.bbox()
            if polygon.is_box() and box.height() == round(M4_WIDTH / dbu):
                ends.append((box.right, box.center().y, net, box))
    starts = {}
    for net, region in wires.items():
        for polygon in region.merged().each():
            box = polygon.bbox()
            if polygon.is_box() and box.height() == round(M4_WIDTH / dbu):
                starts.setdefault(box.center().y, []).append((box.left, net, box))

    plant = None
    for window in windows:
        area = db.Box(round(window[0] * width / dbu), round(window[1] * height / dbu),
                      round((window[0] + 1) * width / dbu), round((window[1] + 1) * height / dbu))
        inside = [end for end in ends if area.left <= end[0] < area.right and area.bottom <= end[1] < area.top]
        for right, level, net, box in sorted(inside, key=lambda end: (end[1], end[0], end[2])):
            for side in (pitch, -pitch):
                for left, other, target in sorted(starts.get(level + side, ())):
                    tip = left - gap
                    if other == net or not (right < tip - clear and tip - right <= longest):
                        continue
                    piece = db.Box(right, box.bottom, tip, box.top)
                    centre = db.Point((tip + left) // 2, (level + level + side) // 2)
                    if not area.contains(centre):
                        continue
                    keep = piece.enlarged(clear, pitch - round(M4_WIDTH / dbu) // 2 - 1)
                    others = db.Region(top.begin_shapes_rec_touching(index, keep)).interacting(db.Region(keep))
                    if not others.not_interacting(db.Region(box)).not_interacting(db.Region(target)).is_empty():
                        continue
                    plant = (window, net, other, box, target, tip)
                    break
                if plant:
                    break
            if plant:
                break
        if plant:
            break
    if plant is None:
        fail(f"no signal wire end facing another net's wire on the adjacent track in {' '.join(args.window)}")
    window, net, other, box, target, tip = plant

    # a segment of the first net from inside its wire's end to the new tip, which the end extension
    # of half a width carries to the tip
    begin = round((box.right * dbu - M4_WIDTH) * units)
    finish = round((tip * dbu - M4_WIDTH / 2) * units)
    level = round(box.center().y * dbu * units)
    header = re.search(rf"^\s*- {re.escape(net)}\s[^;]*?\+ ROUTED[^\n]*\n", text[start:end], re.M)
    if header is None:
        fail(f"net {net} has no routing in {args.def_in}")
    cut = start + header.end()
    with open(args.def_out, "w") as out:
        out.write(text[:cut] + f"      NEW M4 ( {begin} {level} ) ( {finish} * )\n" + text[cut:])
    with open(args.plant_out, "w") as out:
        out.write(f"{window[0]},{window[1]} {net} {other}\n")
    near, far = box.to_dtype(dbu), target.to_dtype(dbu)
    print(f"drc_tip: window {window[0]},{window[1]}: M4 wire of net {net} ({near.left:.3f}, {near.bottom:.3f}; "
          f"{near.right:.3f}, {near.top:.3f}) drawn east to x {tip * dbu:.3f} um, {args.gap * 1000:.0f} nm tip to tip "
          f"from the wire of net {other} ({far.left:.3f}, {far.bottom:.3f}; {far.right:.3f}, {far.top:.3f}) on the "
          "adjacent track")


if __name__ == "__main__":
    sys.exit(main())
