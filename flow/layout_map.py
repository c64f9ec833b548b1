"""Draw the standard-cell density and global-route congestion of a layout, from the files of flow/layout_map.tcl.

Usage: layout_map.py FOLDER IMAGE WIDTH BIN
"""

import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay

from floorplan_picture import UNITS, TOP_LEVEL, layer_style, unit_of, units_by_connection

DENSITY_STEPS = [(0.1, 0xfff7bc, "0-10%"), (0.2, 0xfee391, "10-20%"), (0.3, 0xc7e9b4, "20-30%"),
                 (0.4, 0x7fcdbb, "30-40%"), (0.5, 0x41b6c4, "40-50%"), (0.6, 0x1d91c0, "50-60%"),
                 (0.7, 0x225ea8, "60-70%"), (0.8, 0x253494, "70-80%"), (0.9, 0x081d58, "80-90%"),
                 (None, 0x000000, "90-100%")]
# a gcell whose free tracks are all taken is full, one that needs more is over capacity
CONGESTION_STEPS = [(0.5, 0xf0f0f0, "0-50%"), (0.7, 0xc6dbef, "50-70%"), (0.8, 0x6baed6, "70-80%"),
                    (0.9, 0xfdae6b, "80-90%"), (0.999, 0xf16913, "90-100%"), (1.001, 0xcb181d, "full"),
                    (None, 0x67000d, "over capacity")]
LOW_DENSITY = 0.2
HOT = 0.9
MACRO_FILL = 0xdde3ec
HALO_FILL = 0xb0b0b0


def fail(message):
    sys.exit(f"map: FAIL {message}")


def read_layout(path):
    layout = {"die": None, "core": None, "halo": None, "units": None, "rows": [], "blockages": [], "macros": [], "cells": {},
              "macro instances": {}, "nets": [], "net names": []}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            kind = words[0] if words else ""
            if kind in ("die", "core") and len(words) == 5:
                layout[kind] = tuple(map(float, words[1:]))
            elif kind in ("halo", "units") and len(words) == 2:
                layout[kind] = float(words[1])
            elif kind in ("row", "blockage") and len(words) == 5:
                layout[kind + "s"].append(tuple(map(float, words[1:])))
            elif kind == "macro" and len(words) == 7:
                layout["macros"].append((words[1].split(".")[0], tuple(map(float, words[3:]))))
                layout["macro instances"][words[1]] = words[1].split(".")[0]
            elif kind == "cell" and len(words) == 8:
                layout["cells"][words[1]] = (words[3], tuple(map(float, words[4:])))
            elif kind == "net" and len(words) % 2 == 0:
                layout["net names"].append(words[1])
                layout["nets"].append(list(zip(words[2::2], words[3::2])))
            else:
                fail(f"{path} line {number} is not understood")
    if None in (layout["die"], layout["core"], layout["halo"], layout["units"]) or not layout["rows"] \
            or not layout["cells"]:
        fail(f"{path} lacks the die, core, halo, units, rows or cells")
    return layout


def read_gcells(path):
    gcells = []
    with open(path) as file:
        header = file.readline().split()
        if header[:1] != ["layers"] or len(header) < 3:
            fail(f"{path} has no layer line")
        layers = [(name.strip("{"), direction.strip("}")[0]) for name, direction in zip(header[1::2], header[2::2])]
        for number, line in enumerate(file, 2):
            words = line.split()
            if words[:1] != ["gcell"] or len(words) != 5 + 3 * len(layers):
                fail(f"{path} line {number} is not understood")
            values = list(map(int, words[5:]))
            gcells.append((tuple(map(float, words[1:5])), [values[3 * k:3 * k + 3] for k in range(len(layers))]))
    if not gcells:
        fail(f"{path} holds no gcell")
    return layers, gcells


def read_guides(path, units, regions):
    """Nets whose guides touch one of the regions, by region, with the guide's layer."""
    found = [set() for region in regions]
    net = None
    try:
        file = open(path)
    except OSError:
        fail(f"no route guides in {path}")
    with file:
        for line in file:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                net = words[0]
            elif len(words) == 5:
                box = tuple(int(word) / units for word in words[:4])
                for index, region in enumerate(regions):
                    if overlap(box, region[0]) and words[4] in region[1]:
                        found[index].add(net)
    return found


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0.0


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def step_of(value, steps):
    return next(k for k, (limit, color, label) in enumerate(steps) if limit is None or value < limit)


class Bins:
    def __init__(self, core, size):
        self.left, self.bottom, right, top = core
        self.columns = max(1, round((right - self.left) / size))
        self.rows = max(1, round((top - self.bottom) / size))
        self.width = (right - self.left) / self.columns
        self.height = (top - self.bottom) / self.rows

    def box(self, i, j):
        x, y = self.left + i * self.width, self.bottom + j * self.height
        return (x, y, x + self.width, y + self.height)

    def spread(self, box, values, sign=1.0):
        first = max(0, int((box[0] - self.left) // self.width))
        last = min(self.columns - 1, int((box[2] - self.left) // self.width))
        low = max(0, int((box[1] - self.bottom) // self.height))
        high = min(self.rows - 1, int((box[3] - self.bottom) // self.height))
        for i in range(first, last + 1):
            for j in range(low, high + 1):
                values[i][j] += sign * overlap(box, self.box(i, j))


def regions(cells, zone=lambda key: 0):
    """Group (i, j) keys into sets joined by edges within one zone."""
    left = set(cells)
    groups = []
    while left:
        seed = left.pop()
        group, frontier = {seed}, [seed]
        while frontier:
            i, j = frontier.pop()
            for neighbour in ((i + 1, j), (i - 1, j), (i, j + 1), (i, j - 1)):
                if neighbour in left and zone(neighbour) == zone(seed):
                    left.remove(neighbour)
                    group.add(neighbour)
                    frontier.append(neighbour)
        groups.append(group)
    return groups


def percentile(values, share):
    values = sorted(values)
    return values[min(len(values) - 1, int(share * len(values)))]


def density(layout, bin_size):
    bins = Bins(layout["core"], bin_size)
    row_area = [[0.0] * bins.rows for i in range(bins.columns)]
    cell_area = [[0.0] * bins.rows for i in range(bins.columns)]
    for row in layout["rows"]:
        bins.spread(row, row_area)
        for blockage in layout["blockages"]:
            if overlap(row, blockage):
                common = (max(row[0], blockage[0]), max(row[1], blockage[1]),
                          min(row[2], blockage[2]), min(row[3], blockage[3]))
                bins.spread(common, row_area, -1.0)
    for kind, box in layout["cells"].values():
        bins.spread(box, cell_area)
    ratio = {(i, j): cell_area[i][j] / row_area[i][j]
             for i in range(bins.columns) for j in range(bins.rows) if row_area[i][j] > 1e-6}
    free = {key: row_area[key[0]][key[1]] for key in ratio}

    total_rows = sum(free.values())
    total_cells = sum(map(area, (box for kind, box in layout["cells"].values())))
    print(f"map: {bins.columns} x {bins.rows} bins of {bins.width:.3f} x {bins.height:.3f} um, "
          f"{total_cells:.1f} um2 of cells on {total_rows:.1f} um2 of rows, {100 * total_cells / total_rows:.1f}%")
    histogram = Counter()
    for key, value in ratio.items():
        step = step_of(value, DENSITY_STEPS)
        histogram[step, "bins"] += 1
        histogram[step, "area"] += free[key]
    for step, (limit, color, label) in enumerate(DENSITY_STEPS):
        print(f"map: density {label:>7}  {histogram[step, 'bins']:4d} bins  {histogram[step, 'area']:8.1f} um2 of rows")

    low = [key for key, value in ratio.items() if value < LOW_DENSITY]
    low_area = sum(free[key] for key in low)
    print(f"map: under {100 * LOW_DENSITY:.0f}% density {len(low)} bins, {low_area:.1f} um2 of rows "
          f"({100 * low_area / total_rows:.1f}% of the rows), {sum(free[key] * ratio[key] for key in low):.1f} um2 "
          f"of cells in them")
    # bins beside the macro row and above it are grouped apart
    row_top = max(box[3] for name, box in layout["macros"])
    beside = lambda key: (bins.box(*key)[1] + bins.box(*key)[3]) / 2 < row_top
    for group in sorted(regions(low, beside), key=lambda group: -sum(free[key] for key in group)):
        group_area = sum(free[key] for key in group)
        if group_area < 2 * bins.width * bins.height:
            continue
        boxes = [bins.box(*key) for key in group]
        print(f"map: low region x {min(b[0] for b in boxes):.1f} to {max(b[2] for b in boxes):.1f} um, "
              f"y {min(b[1] for b in boxes):.1f} to {max(b[3] for b in boxes):.1f} um, {len(group)} bins, "
              f"{group_area:.1f} um2 of rows, density "
              f"{100 * sum(free[key] * ratio[key] for key in group) / group_area:.1f}%")
    for j in range(bins.rows):
        keys = [(i, j) for i in range(bins.columns) if (i, j) in ratio]
        if keys:
            rows_here = sum(free[key] for key in keys)
            print(f"map: bin row y {bins.box(0, j)[1]:5.1f} to {bins.box(0, j)[3]:5.1f} um  density "
                  f"{100 * sum(free[key] * ratio[key] for key in keys) / rows_here:5.1f}%  "
                  f"{sum(1 for key in keys if ratio[key] < LOW_DENSITY):2d} of {len(keys)} bins under "
                  f"{100 * LOW_DENSITY:.0f}%")
    return bins, ratio


def channels(layout):
    macros = sorted(layout["macros"], key=lambda macro: macro[1][0])
    left, bottom, right, top = layout["core"]
    height = max(box[3] for name, box in macros)
    spans = [("west of " + macros[0][0], left, macros[0][1][0])]
    spans += [(f"{west[0]} to {east[0]}", west[1][2], east[1][0]) for west, east in zip(macros, macros[1:])]
    spans.append(("east of " + macros[-1][0], macros[-1][1][2], right))
    for name, x0, x1 in spans:
        if x1 - x0 <= 2 * layout["halo"]:
            continue
        region = (x0, bottom, x1, height)
        rows = sum(overlap(row, region) for row in layout["rows"])
        rows -= sum(overlap(row, blockage) for row in layout["rows"] for blockage in layout["blockages"]
                    if overlap(blockage, region))
        cells = sum(overlap(box, region) for kind, box in layout["cells"].values())
        print(f"map: channel {name}, x {x0:.1f} to {x1:.1f} um, y up to {height:.1f} um: {cells:.1f} um2 of cells "
              f"on {rows:.1f} um2 of rows, {100 * cells / rows if rows else 0:.1f}%")


def profile(layout, cells, rows, steps=10):
    # thin bands just above the macro row fall below the bin size, so each span of the row is read in steps of
    # four placement rows
    macros = sorted(layout["macros"], key=lambda macro: macro[1][0])
    row_height = min(row[3] - row[1] for row in layout["rows"])
    top = max(box[3] for name, box in macros) + layout["halo"]
    spans = [(name, box[0], box[2]) for name, box in macros]
    spans += [("channel", west[1][2], east[1][0]) for west, east in zip(macros, macros[1:])
              if east[1][0] - west[1][2] > 2 * layout["halo"]]
    spans.append(("east strip", macros[-1][1][2], layout["core"][2]))
    for name, x0, x1 in sorted(spans, key=lambda span: span[1]):
        values = []
        for step in range(steps):
            region = (x0, top + 4 * step * row_height, x1, top + 4 * (step + 1) * row_height)
            free = sum(overlap(row, region) for row in rows)
            values.append(f"{100 * sum(overlap(box, region) for box in cells) / free:3.0f}" if free else "  -")
        print(f"map: above {name} x {x0:.1f} to {x1:.1f} um, from y {top:.2f} um in steps of "
              f"{4 * row_height:.2f} um: {' '.join(values)} %")


def units(layout):
    placed = {name: box for name, (kind, box) in layout["cells"].items() if kind != "CORE_WELLTAP"}
    named = {name: unit_of(name) for name in placed}
    connected = units_by_connection(named, layout["nets"])
    groups = {name: group if group is not None else connected.get(name, TOP_LEVEL) for name, group in named.items()}
    for group, (label, prefixes, color) in enumerate(UNITS):
        boxes = [placed[name] for name, value in groups.items() if value == group]
        if not boxes:
            print(f"map: unit {label}: no cells")
            continue
        cells = sum(map(area, boxes))
        whole = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        xs = [(b[0] + b[2]) / 2 for b in boxes]
        ys = [(b[1] + b[3]) / 2 for b in boxes]
        core = (percentile(xs, 0.05), percentile(ys, 0.05), percentile(xs, 0.95), percentile(ys, 0.95))
        print(f"map: unit {label}: {len(boxes)} cells, {cells:.1f} um2; box x {whole[0]:.1f} to {whole[2]:.1f}, "
              f"y {whole[1]:.1f} to {whole[3]:.1f} um, {area(whole):.0f} um2; 90% box x {core[0]:.1f} to "
              f"{core[2]:.1f}, y {core[1]:.1f} to {core[3]:.1f} um, {area(core):.0f} um2")
    by_name = sum(1 for group in named.values() if group is not None)
    print(f"map: units of {len(placed)} logic cells, {by_name} by name, "
          f"{sum(1 for name, group in named.items() if group is None and name in connected)} by connection")
    return groups


def congestion(layers, gcells, layout, groups, guide_path):
    macros = layout["macros"]

    def place(x, y):
        over = [name for name, box in macros if box[0] <= x < box[2] and box[1] <= y < box[3]]
        return f"over {over[0]}" if over else "in the logic"

    ratios = []
    totals = {name: [0, 0] for name, direction in layers}
    for box, values in gcells:
        worst = None
        for direction in "HV":
            picked = [k for k, (name, way) in enumerate(layers) if way == direction]
            free = sum(values[k][0] - values[k][1] for k in picked)
            used = sum(values[k][2] - values[k][1] for k in picked)
            if free > 0 and (worst is None or used / free > worst[0]):
                worst = (used / free, direction)
        for (name, direction), (capacity, blocked, usage) in zip(layers, values):
            totals[name][0] += capacity - blocked
            totals[name][1] += usage - blocked
        ratios.append(worst)

    for name, direction in layers:
        free, used = totals[name]
        print(f"map: layer {name} ({direction}) {used} of {free} free tracks used, {100 * used / free:.1f}%")
    measured = [value for value in ratios if value is not None]
    histogram = Counter(step_of(value, CONGESTION_STEPS) for value, direction in measured)
    for step, (limit, color, label) in enumerate(CONGESTION_STEPS):
        print(f"map: congestion {label:>14}  {histogram[step]:6d} gcells  {100 * histogram[step] / len(measured):5.1f}%")
    print(f"map: {len(ratios) - len(measured)} gcells without a free track")
    hot_places = Counter()
    for (box, values), value in zip(gcells, ratios):
        if value is not None and value[0] >= HOT:
            hot_places["over the macros" if place((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) != "in the logic"
                       else "in the logic", value[1]] += 1
    print(f"map: gcells at {100 * HOT:.0f}% or more: "
          + ", ".join(f"{count} {where} ({direction})" for (where, direction), count in sorted(hot_places.items())))

    # the worst first, and among equals the one with the most tracks in use
    def used(k):
        return sum(values[2] - values[1] for values, (name, way) in zip(gcells[k][1], layers) if way == ratios[k][1])

    order = sorted((k for k, value in enumerate(ratios) if value is not None), key=lambda k: (-ratios[k][0], -used(k)))
    for k in order[:10]:
        box, values = gcells[k]
        value, direction = ratios[k]
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        print(f"map: hot gcell at ({x:.1f}, {y:.1f}) um {place(x, y)}, "
              f"{100 * value:.0f}% {direction}, tracks (capacity, blocked, used) "
              + ", ".join(f"{name} {values[m][0]} {values[m][1]} {values[m][2]}" for m, (name, way) in enumerate(layers)
                          if way == direction))
    index = {box[:2]: k for k, (box, values) in enumerate(gcells)}
    xs = sorted({box[0] for box, values in gcells})
    ys = sorted({box[1] for box, values in gcells})
    column = {x: i for i, x in enumerate(xs)}
    row = {y: j for j, y in enumerate(ys)}
    hot = {(column[gcells[k][0][0]], row[gcells[k][0][1]]) for k in order if ratios[k][0] >= HOT}
    hot_regions = []
    for group in sorted(regions(hot), key=len, reverse=True)[:8]:
        boxes = [gcells[index[xs[i], ys[j]]][0] for i, j in group]
        peak = max(ratios[index[xs[i], ys[j]]][0] for i, j in group)
        where = Counter(place((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for b in boxes).most_common(1)[0][0]
        direction = Counter(ratios[index[xs[i], ys[j]]][1] for i, j in group).most_common(1)[0][0]
        extent = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        print(f"map: hot region x {extent[0]:.1f} to {extent[2]:.1f} um, y {extent[1]:.1f} to {extent[3]:.1f} um, "
              f"mostly {where}, {len(group)} gcells at {100 * HOT:.0f}% or more, peak {100 * peak:.0f}%, {direction}")
        hot_regions.append((extent, {name for name, way in layers if way == direction}))

    # nets routed through the hot regions in their direction, by the units and macros that they join
    members = dict(zip(layout["net names"], layout["nets"]))
    macro_of = layout["macro instances"]

    def ends(net):
        return {macro_of[inst] if inst in macro_of else UNITS[groups[inst]][0] if inst in groups else "other"
                for inst, pin in members.get(net, [])}

    over_macros = set()
    for (extent, names), nets in zip(hot_regions, read_guides(guide_path, layout["units"], hot_regions)):
        joined = Counter(" and ".join(sorted(ends(net))) for net in sorted(nets))
        print(f"map: through x {extent[0]:.1f} to {extent[2]:.1f}, y {extent[1]:.1f} to {extent[3]:.1f} um on "
              f"{'/'.join(sorted(names))}: {len(nets)} nets, " + ", ".join(f"{count} {ends}" for ends, count in
                                                                          joined.most_common(6)))
        if place((extent[0] + extent[2]) / 2, (extent[1] + extent[3]) / 2) != "in the logic":
            over_macros |= nets
    on_nets = Counter(end for net in sorted(over_macros) for end in sorted(ends(net)))
    to_macro = sum(1 for net in over_macros if ends(net) & set(macro_of.values()))
    print(f"map: through the hot regions over the macros: {len(over_macros)} nets, {to_macro} of them to a macro pin, "
          + ", ".join(f"{count} with {end}" for end, count in on_nets.most_common(4)))
    return ratios


def draw(layout, bins, density_ratio, gcells, congestion_ratio, image_path, image_width):
    picture = db.Layout()
    picture.dbu = 0.001
    top = picture.create_cell("map")
    layers = {}

    def shapes(key):
        if key not in layers:
            layers[key] = picture.layer(len(layers) + 1, 0)
        return top.shapes(layers[key])

    def box(coordinates, shift=0.0):
        x0, y0, x1, y1 = coordinates
        return db.DBox(x0 + shift, y0, x1 + shift, y1)

    def text(label, x, y, rotate=False, size=None):
        item = db.DText(label, db.DTrans(db.DTrans.R90 if rotate else db.DTrans.R0, db.DVector(x, y)))
        if size:
            item.size, item.font = size, 2
            item.halign, item.valign = db.Text.HAlignCenter, db.Text.VAlignCenter
        else:
            item.valign = db.Text.VAlignCenter
        return item

    die = layout["die"]
    shift = die[2] - die[0] + 16
    for key, value in density_ratio.items():
        shapes(("density", step_of(value, DENSITY_STEPS))).insert(box(bins.box(*key)))
    for (coordinates, values), value in zip(gcells, congestion_ratio):
        if value is not None:
            shapes(("congestion", step_of(value[0], CONGESTION_STEPS))).insert(box(coordinates, shift))

    # macros, filled with their halos on the density side and outlined on the congestion side
    halo = layout["halo"]
    for name, coordinates in layout["macros"]:
        grown = (coordinates[0] - halo, coordinates[1] - halo, coordinates[2] + halo, coordinates[3] + halo)
        ring = db.DPolygon(box(grown))
        ring.insert_hole(box(coordinates))
        shapes("halo").insert(ring)
        shapes("macro").insert(box(coordinates))
        shapes("outline").insert(box(coordinates, shift))
        centre = ((coordinates[0] + coordinates[2]) / 2, (coordinates[1] + coordinates[3]) / 2)
        shapes("macro label").insert(text(name, centre[0], centre[1], True, 2.4))
        shapes("label").insert(text(name, centre[0] + shift, centre[1], True, 2.4))
    shapes("die").insert(box(die))
    shapes("die").insert(box(die, shift))

    # titles above, scales below
    shapes("legend").insert(text(f"standard-cell density, {bins.width:.2f} x {bins.height:.2f} um bins",
                                 die[0], die[3] + 4))
    shapes("legend").insert(text("global-route congestion per gcell, worse of horizontal and vertical",
                                 die[0] + shift, die[3] + 4))
    swatch, row, column = 2.6, 4.5, (die[2] - die[0]) / 4
    entries = [(("density", k), label, 0) for k, (limit, color, label) in enumerate(DENSITY_STEPS)]
    entries += [("macro", "macro", 0), ("halo", "halo", 0)]
    entries += [(("congestion", k), label, shift) for k, (limit, color, label) in enumerate(CONGESTION_STEPS)]
    slots = Counter()
    for key, label, offset in entries:
        slot = slots[offset]
        slots[offset] += 1
        x = die[0] + offset + (slot // 4) * column
        y = die[1] - 4 - (slot % 4) * row - swatch
        shapes(key).insert(db.DBox(x, y, x + swatch, y + swatch))
        shapes("legend").insert(text(label, x + swatch + 1, y + swatch / 2))

    view = lay.LayoutView()
    for option, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-font", "0"),
                          ("apply-text-trans", "true"), ("drawing-workers", "1"), ("text-color", "#000000")):
        view.set_config(option, value)
    view.show_layout(picture, False)
    view.max_hier()
    view.clear_layers()

    # the view marks every text origin with a dot in the frame color, so labels take the color behind them
    for key, layer in layers.items():
        if key == "die":
            layer_style(view, picture, layer, 0x000000, hollow=True)
        elif key == "outline":
            layer_style(view, picture, layer, 0x202020, hollow=True, width=2)
        elif key == "macro":
            layer_style(view, picture, layer, MACRO_FILL, frame=0x202020, width=2)
        elif key == "halo":
            layer_style(view, picture, layer, HALO_FILL)
        elif key == "macro label":
            layer_style(view, picture, layer, 0x000000, frame=MACRO_FILL)
        elif key in ("label", "legend"):
            layer_style(view, picture, layer, 0x000000, frame=0xffffff)
        elif key[0] == "density":
            layer_style(view, picture, layer, DENSITY_STEPS[key[1]][1])
        else:
            layer_style(view, picture, layer, CONGESTION_STEPS[key[1]][1])

    target = db.DBox(die[0] - 4, die[1] - 8 - 4 * row, die[2] + shift + 4, die[3] + 8)
    width = int(image_width)
    height = round(width * target.height() / target.width())
    view.save_image_with_options(image_path, width, height, 1, 1, 0, target, False)
    print(f"map: picture {width} x {height} px")


def main(folder, image_path, image_width, bin_size):
    layout = read_layout(f"{folder}/layout.txt")
    layers, gcells = read_gcells(f"{folder}/gcells.txt")
    bins, density_ratio = density(layout, float(bin_size))
    channels(layout)
    profile(layout, [box for kind, box in layout["cells"].values()], layout["rows"])
    groups = units(layout)
    congestion_ratio = congestion(layers, gcells, layout, groups, f"{folder}/route.guide")
    draw(layout, bins, density_ratio, gcells, congestion_ratio, image_path, image_width)


if __name__ == "__main__":
    main(*sys.argv[1:])
