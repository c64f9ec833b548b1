#!/usr/bin/env python3
import argparse
import math
import re
import sys

ORIENTATIONS = ("R0", "MX", "MY", "R180")


def read_straps(def_path, layer):
    straps = {"VDD": [], "VSS": []}
    units = None
    die = None
    net = None
    in_special = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = numbers
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                start = re.match(r"^\s*- (\S+)", line)
                if start:
                    net = start.group(1)
                    continue
                shape = re.search(r"\b%s (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)" % layer, line)
                if shape and net in straps:
                    width, x1, y1, x2, y2 = shape.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    if x1 != x2:
                        raise SystemExit("bump_sources: %s strap of %s is not vertical: %s" % (layer, net, line.strip()))
                    straps[net].append((int(x1), min(int(y1), int(y2)), max(int(y1), int(y2))))
    if units is None:
        raise SystemExit("bump_sources: no UNITS line in %s" % def_path)
    if die is None or len(die) != 4:
        raise SystemExit("bump_sources: no two-corner DIEAREA in %s" % def_path)
    for name, found in straps.items():
        if not found:
            raise SystemExit("bump_sources: no %s straps of %s in %s" % (layer, name, def_path))
    return units, die, straps


def mirror_shift(straps, units, width, origin_x):
    # a copy flipped east to west keeps the strap grid of an R0 copy only if its
    # outline is moved east by this much, the same for both nets
    shifts = []
    # in database units, so that a grid that mirrors onto itself gives exactly no shift
    for net, found in straps.items():
        centres = sorted(set(x - round(origin_x * units) for x, low, high in found))
        step = centres[1] - centres[0]
        shifts.append(((centres[0] - (round(width * units) - centres[-1])) % step) / units)
    if len(set(shifts)) != 1:
        raise SystemExit("bump_sources: VDD and VSS need different east shifts when mirrored: %s" % shifts)
    return shifts[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--phase", choices=("VDD", "VSS"), default="VDD",
                        help="net of the bump at half a pitch from the array's corner in x and y")
    parser.add_argument("--offset-x", type=float, default=0.0, help="array moved east of the outline's corner, um")
    parser.add_argument("--offset-y", type=float, default=0.0, help="array moved north of the outline's corner, um")
    parser.add_argument("--orient", choices=ORIENTATIONS, default="R0", help="the block's orientation on the chip")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    units, die, straps = read_straps(args.def_path, args.layer)
    origin_x = die[0] / units
    origin_y = die[1] / units
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    flip_x = args.orient in ("MY", "R180")
    flip_y = args.orient in ("MX", "R180")
    shift = mirror_shift(straps, units, width, origin_x) if flip_x else 0.0

    # bumps are laid out from the lower left corner of the placed outline, then taken
    # into block coordinates, each feeding its own net's straps under its pad
    points = {"VDD": [], "VSS": []}
    other = "VSS" if args.phase == "VDD" else "VDD"
    first_x = args.pitch / 2 + args.offset_x - shift
    first_y = args.pitch / 2 + args.offset_y
    columns = range(math.floor(-first_x / args.pitch), math.ceil((width - first_x) / args.pitch) + 1)
    rows = range(math.floor(-first_y / args.pitch), math.ceil((height - first_y) / args.pitch) + 1)
    for column in columns:
        for row in rows:
            x = first_x + column * args.pitch
            y = first_y + row * args.pitch
            if flip_x:
                x = width - x
            if flip_y:
                y = height - y
            # only bumps centred on the outline count, so a pad just past an edge feeds
            # nothing although it covers straps, which errs on the side of more drop
            if x < 0 or y < 0 or x > width or y > height:
                continue
            x += origin_x
            y += origin_y
            net = args.phase if (column + row) % 2 == 0 else other
            for strap_x, low, high in straps[net]:
                # a pad over the end of a strap feeds it at that end
                feed = min(max(y, low / units), high / units)
                if abs(strap_x / units - x) <= args.pad / 2 and abs(feed - y) <= args.pad / 2:
                    points[net].append((strap_x / units, feed))

    for net, found in points.items():
        if not found:
            raise SystemExit("bump_sources: no %s bump lands on a %s strap" % (net, args.layer))

    variant = (args.phase, args.offset_x, args.offset_y, args.orient) != ("VDD", 0.0, 0.0, "R0")
    with open(args.out, "w") as out:
        out.write("# generated by scripts/bump_sources.py from the final DEF, do not edit\n")
        out.write("# bumps on a %.0f um grid%s, VDD and VSS in a checkerboard,\n"
                  % (args.pitch, "" if variant else " from the block's origin"))
        out.write("# each feeding its own net's %s straps under its %.0f um pad\n" % (args.layer, args.pad))
        if variant:
            out.write("# placed %s, %s bump at (%g, %g) um from a corner of the array's cells, that corner at (%.3f, %.3f) um\n"
                      % (args.orient, args.phase, args.pitch / 2, args.pitch / 2, args.offset_x - shift, args.offset_y))
            out.write("# from the lower left corner of the placed outline, in the chip's frame\n")
        out.write("[power]\n")
        for net in ("VDD", "VSS"):
            entries = ", ".join('["%s", %.3f, %.3f]' % (args.layer, x, y) for x, y in points[net])
            out.write("sources.%s = [%s]\n" % (net, entries))
    for net in ("VDD", "VSS"):
        print("bump_sources: %s fed at %d points" % (net, len(points[net])))
    if flip_x:
        print("bump_sources: outline moved %.3f um east of the array's corner" % shift)
    return 0


if __name__ == "__main__":
    sys.exit(main())
