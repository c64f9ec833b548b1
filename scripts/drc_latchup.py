#!/usr/bin/env python3
import argparse
import collections
import html
import math
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

import numpy
import klayout.db as db
import klayout.rdb as rdb

RULE = "ACTIVE.LUP.1"
FINISHED = "drc_latchup: deck finished"
KINDS = ("nmos", "pmos")


def fail(message):
    raise SystemExit(f"drc_latchup: {message}")


# rule selection

def deck_text(path):
    text = open(path).read()
    if path.endswith(".lydrc"):
        match = re.search(r"<text>(.*)</text>", text, re.S)
        if not match:
            fail(f"{path} holds no deck text")
        text = html.unescape(match.group(1))
    return text


def names_used(line):
    code = re.sub(r'"[^"]*"', '""', line)
    return re.findall(r"(?<![.\w])([a-z_]\w*)", code)


def select_rule(text):
    lines = [line.strip() for line in text.split("\n")]
    rules = [line for line in lines if re.search(rf'\.output\(\s*"{re.escape(RULE)}"\s*,', line)]
    if not rules:
        fail(f"the deck has no output of {RULE}")

    # every rule line is (device).sized(d).not_interacting(tie).size(-d), one per kind of device
    shape = re.compile(r"\((.+)\)\.sized\((\d+(?:\.\d+)?)\.um\)\.not_interacting\((.+)\)\.size\(-(\d+(?:\.\d+)?)\.um\)\.output\(")
    parts = []
    for line in rules:
        match = shape.match(line)
        if not match or match.group(2) != match.group(4):
            fail(f"a line of {RULE} is not of the form the survey reads; the deck has changed: {line}")
        parts.append((match.group(1), float(match.group(2)), match.group(3)))
    distances = {distance for _, distance, _ in parts}
    if len(distances) != 1:
        fail(f"the lines of {RULE} give different distances: {sorted(distances)}")
    kinds = {}
    for line, (device, _, tie) in zip(rules, parts):
        kind = "nmos" if re.search(r"&\s*nselect\b", device) else "pmos" if re.search(r"&\s*pselect\b", device) else None
        if kind is None or kind in kinds:
            fail(f"cannot tell the kind of device of {device}")
        kinds[kind] = (device, tie, line)
    if set(kinds) != set(KINDS):
        fail(f"expected one line of {RULE} for each of {', '.join(KINDS)}, found {', '.join(sorted(kinds)) or 'none'}")

    # the assignments that the rule lines need, in the deck's order
    assignments = {}
    for index, line in enumerate(lines):
        match = re.match(r"(\w+)\s*=\s*(?!=)", line)
        if match and match.group(1) not in assignments:
            assignments[match.group(1)] = index
    needed = set()
    pending = [name for line in rules for name in names_used(line)]
    while pending:
        name = pending.pop()
        if name in assignments and name not in needed:
            needed.add(name)
            pending.extend(names_used(lines[assignments[name]].split("=", 1)[1]))
    layers = {}
    for name in needed:
        match = re.fullmatch(r"\w+\s*=\s*input\((\d+),\s*(\d+)\)", lines[assignments[name]])
        if not match:
            fail(f"{name} is not a plain input layer of the deck: {lines[assignments[name]]}")
        layers[name] = (int(match.group(1)), int(match.group(2)))
    definitions = [lines[index] for index in sorted(assignments[name] for name in needed)]
    return definitions, distances.pop(), kinds, layers


def write_deck(path, definitions, rule, mode, threads, tile, border):
    setup = {"flat": ["flat"], "deep": ["deep"], "tiled": [f"tiles({tile}.um)", f"tile_borders({border}.um)"]}[mode]
    lines = ["source($in_gds)", f'report("{RULE} alone", $report_file)'] + setup + [f"threads({threads})", "verbose(true)"]
    lines += definitions + [rule, f'puts "{FINISHED}"']
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def run_deck(kind, deck, gds, report, log):
    for stale in (report, log):
        if os.path.exists(stale):
            os.remove(stale)
    command = ["klayout", "-b", "-r", deck, "-rd", f"in_gds={os.path.abspath(gds)}", "-rd", f"report_file={report}"]
    start = time.monotonic()
    try:
        with open(log, "w") as out:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    except OSError as error:
        return kind, None, f"the deck could not start: {error}"
    seconds = time.monotonic() - start
    if status != 0:
        return kind, seconds, f"the deck exited with {status} after {seconds:.0f} s; see {log}"
    if FINISHED not in open(log).read():
        return kind, seconds, f"the deck did not finish; see {log}"
    if not os.path.isfile(report):
        return kind, seconds, f"the deck wrote no report {report}"
    return kind, seconds, None


def read_markers(report, kind):
    database = rdb.ReportDatabase("")
    database.load(report)
    category = next((category for category in database.each_category() if category.name() == RULE), None)
    if category is None:
        fail(f"{report} has no category {RULE}")
    markers = []
    for item in database.each_item_per_category(category.rdb_id()):
        shapes = []
        for value in item.each_value():
            if value.is_polygon():
                shapes.append(value.polygon())
            elif value.is_box():
                shapes.append(db.DPolygon(value.box()))
            else:
                fail(f"{report}: a marker of {RULE} is not a polygon")
        markers.append((kind, shapes))
    return category.description, markers


def write_markers(path, top, description, markers):
    database = rdb.ReportDatabase(f"{RULE} alone")
    database.top_cell_name = top
    cell = database.create_cell(top)
    category = database.create_category(RULE)
    category.description = description
    for kind, shapes in markers:
        item = database.create_item(cell.rdb_id(), category.rdb_id())
        for shape in shapes:
            item.add_value(shape)
        item.add_value(f"{kind} devices with no tie within the rule's reach")
    return database, cell


# layout

def read_sizes(lefs):
    sizes, blocks = {}, set()
    for lef in lefs:
        macro = None
        for line in open(lef):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
            elif macro and re.match(r"\s*CLASS\s+BLOCK\b", line):
                blocks.add(macro)
            elif macro and re.match(r"\s*END\s+" + re.escape(macro) + r"\s*$", line):
                macro = None
            else:
                match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
                if match and macro:
                    sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes, blocks


def read_components(path, sizes):
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        fail(f"{path}: no units or no COMPONENTS section")
    scale = float(units.group(1))
    names, masters, boxes = [], [], []
    for statement in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement, re.S)
        if not match:
            continue
        name, master = match.group(1), match.group(2)
        if master not in sizes:
            fail(f"{path}: no LEF size of {master}")
        width, height = sizes[master]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(match.group(3)) / scale, int(match.group(4)) / scale
        names.append(name.replace("\\", ""))
        masters.append(master)
        boxes.append((x, y, x + width, y + height))
    if not names:
        fail(f"{path}: no placed components")
    return names, masters, numpy.array(boxes)


def region_boxes(region, dbu):
    boxes = numpy.array([(box.left, box.bottom, box.right, box.top) for box in (p.bbox() for p in region.each())],
                        dtype=float).reshape(-1, 4)
    return boxes * dbu


def box_distance(boxes, others):
    # Euclidean gap between every box of the first set and every box of the second, in um
    dx = numpy.maximum(0.0, numpy.maximum(others[None, :, 0] - boxes[:, None, 2], boxes[:, None, 0] - others[None, :, 2]))
    dy = numpy.maximum(0.0, numpy.maximum(others[None, :, 1] - boxes[:, None, 3], boxes[:, None, 1] - others[None, :, 3]))
    return numpy.hypot(dx, dy)


def nearest(boxes, others, chunk=4000):
    distance = numpy.full(len(boxes), math.inf)
    if len(others) == 0:
        return distance
    for start in range(0, len(boxes), chunk):
        distance[start:start + chunk] = box_distance(boxes[start:start + chunk], others).min(axis=1)
    return distance


def well_index(boxes, wells):
    # the merged well that holds each box's centre, -1 for none
    result = numpy.full(len(boxes), -1)
    if len(boxes) == 0:
        return result
    centres = numpy.stack([(boxes[:, 0] + boxes[:, 2]) / 2, (boxes[:, 1] + boxes[:, 3]) / 2], axis=1)
    extents = numpy.array([(w.bbox().left, w.bbox().bottom, w.bbox().right, w.bbox().top) for w in wells], dtype=float)
    for number, (well, extent) in enumerate(zip(wells, extents)):
        inside = numpy.nonzero((centres[:, 0] >= extent[0]) & (centres[:, 0] <= extent[2])
                               & (centres[:, 1] >= extent[1]) & (centres[:, 1] <= extent[3]) & (result < 0))[0]
        if well.is_box():
            result[inside] = number
            continue
        for point in inside:
            if well.inside(db.Point(int(round(centres[point, 0])), int(round(centres[point, 1])))):
                result[point] = number
    return result


def survey(gds, kinds, layers, tap_cell):
    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{gds} has {len(tops)} top cells")
    top = tops[0]
    dbu = layout.dbu
    regions = {}
    for name, (number, datatype) in layers.items():
        index = layout.find_layer(number, datatype)
        regions[name] = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
    nwell = regions.get("nwell")
    if nwell is None:
        fail("the rule uses no layer named nwell, which the survey needs to tell the wells apart")
    wells = list(nwell.merged().each())

    taps = numpy.array([(box.left, box.bottom, box.right, box.top)
                        for box in (instance.dbbox() for instance in top.each_inst() if instance.cell.name == tap_cell)],
                       dtype=float).reshape(-1, 4)
    result = {"taps": taps, "top": top.name}
    for kind, (device_text, tie_text, _) in kinds.items():
        # The rule's own expressions are evaluated on flat regions named as in the deck. Ruby and
        # Python give & and - the same precedence, so they read the same in both.
        devices = eval(device_text, {"__builtins__": {}}, dict(regions))
        ties = eval(tie_text, {"__builtins__": {}}, dict(regions))
        device_boxes = region_boxes(devices.merged(), 1)
        tie_boxes = region_boxes(ties.merged(), 1)
        if kind == "pmos":
            device_wells = well_index(device_boxes, wells)
            tie_wells = well_index(tie_boxes, wells)
        else:
            device_wells = numpy.zeros(len(device_boxes), dtype=int)
            tie_wells = numpy.zeros(len(tie_boxes), dtype=int)
        distance = numpy.full(len(device_boxes), math.inf)
        for well in numpy.unique(device_wells):
            members = numpy.nonzero(device_wells == well)[0]
            candidates = numpy.nonzero(tie_wells == well)[0] if well >= 0 else numpy.array([], dtype=int)
            distance[members] = nearest(device_boxes[members] * dbu, tie_boxes[candidates] * dbu)
        result[kind] = {"devices": device_boxes * dbu, "ties": tie_boxes * dbu, "distance": distance}
    result["wells"] = len(wells)
    return result


# reading

def window_of(x, y, die, grid):
    return (min(int(x // (die[0] / grid[0])), grid[0] - 1), min(int(y // (die[1] / grid[1])), grid[1] - 1))


def describe_place(box, components, macros, taps, die, grid):
    names, masters, boxes = components
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    column, row = window_of(*centre, die, grid)
    gaps = box_distance(numpy.array([box]), boxes)[0]
    macro_gaps = [(gaps[index], names[index]) for index in macros]
    macro_gap, macro_name = min(macro_gaps) if macro_gaps else (math.inf, "none")
    blocks = set(macros)
    under = [index for index in numpy.nonzero(gaps == 0)[0] if index not in blocks]
    cells = collections.Counter(masters[index] for index in under if not masters[index].startswith("FILLER"))
    holders = [index for index in under if boxes[index, 0] <= centre[0] <= boxes[index, 2]
               and boxes[index, 1] <= centre[1] <= boxes[index, 3]]
    tap_gap = box_distance(numpy.array([box]), taps)[0].min() if len(taps) else math.inf
    return {"window": f"{column},{row}", "macro": f"{macro_name} {macro_gap:.2f} um", "tap": tap_gap,
            "cells": cells, "holder": f"{names[holders[0]]} ({masters[holders[0]]})" if holders else "none"}


def cluster(indexes, boxes, reach):
    # devices of one fault gathered by their distance to each other
    groups = []
    for index in indexes:
        box = boxes[index]
        for group in groups:
            extent = group["box"]
            if (box[0] - reach <= extent[2] and extent[0] - reach <= box[2]
                    and box[1] - reach <= extent[3] and extent[1] - reach <= box[3]):
                group["members"].append(index)
                group["box"] = (min(extent[0], box[0]), min(extent[1], box[1]), max(extent[2], box[2]), max(extent[3], box[3]))
                break
        else:
            groups.append({"members": [index], "box": tuple(box)})
    return groups


def distance_text(distance, missing="none in its well"):
    return missing if math.isinf(distance) else f"{distance:.2f} um"


def main():
    parser = argparse.ArgumentParser(description=f"{RULE} of the flow's KLayout deck alone over a whole GDS, "
                                     "and the distance from every device to its nearest tie")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the layout's DEF, for instance names")
    parser.add_argument("--deck", required=True, help="the flow's KLayout deck")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every cell and macro of the DEF, for their sizes")
    parser.add_argument("--tap-cell", required=True)
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"),
                        help="windows of sign-off's drc across and up the die")
    parser.add_argument("--mode", choices=("flat", "deep", "tiled"), default="flat")
    parser.add_argument("--tile", type=int, default=60, help="um, tiled mode")
    parser.add_argument("--threads", type=int, default=2, help="deck runs at once, one a rule line, and threads of each")
    parser.add_argument("--work", required=True, help="folder for the deck's copies and their logs")
    parser.add_argument("--report", required=True, help="the markers of the rule (.lyrdb)")
    parser.add_argument("--summary", required=True)
    parser.add_argument("--skip-deck", action="store_true", help="read the reports of an earlier run in --work")
    args = parser.parse_args()

    for path, what in [(args.gds, "layout"), (args.def_file, "DEF"), (args.deck, "deck")] + [(lef, "LEF") for lef in args.lef]:
        if not os.path.isfile(path):
            fail(f"no {what} {path}")
    os.makedirs(args.work, exist_ok=True)
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)

    definitions, reach, kinds, layers = select_rule(deck_text(args.deck))
    work = os.path.abspath(args.work)
    border = math.ceil(reach) + 2
    runs = {}
    for kind in KINDS:
        deck = os.path.join(work, f"latchup_{kind}.drc")
        write_deck(deck, definitions, kinds[kind][2], args.mode, max(1, args.threads // len(KINDS)), args.tile, border)
        runs[kind] = (deck, os.path.join(work, f"latchup_{kind}.lyrdb"), os.path.join(work, f"latchup_{kind}.log"))

    # one deck run a rule line, side by side
    seconds = {}
    if args.skip_deck:
        missing = [report for _, report, _ in runs.values() if not os.path.isfile(report)]
        if missing:
            fail(f"no earlier report {missing[0]}")
    else:
        start = time.monotonic()
        with ThreadPoolExecutor(max_workers=max(1, min(args.threads, len(KINDS)))) as pool:
            jobs = [pool.submit(run_deck, kind, deck, args.gds, report, log) for kind, (deck, report, log) in runs.items()]
            errors = []
            for job in jobs:
                kind, elapsed, error = job.result()
                seconds[kind] = elapsed
                if error:
                    errors.append(f"{kind} line: {error}")
        seconds["all"] = time.monotonic() - start
        if errors:
            fail("; ".join(errors))
    markers = []
    for kind, (_, report, _) in runs.items():
        description, found_markers = read_markers(report, kind)
        markers += found_markers

    start = time.monotonic()
    found = survey(args.gds, kinds, layers, args.tap_cell)
    sizes, blocks = read_sizes(args.lef)
    components = read_components(args.def_file, sizes)
    names, masters, boxes = components
    macros = [index for index, master in enumerate(masters) if master in blocks]
    def_taps = sum(1 for master in masters if master == args.tap_cell)
    survey_seconds = time.monotonic() - start
    database, cell = write_markers(args.report, found["top"], description, markers)

    setup = {"flat": "flat", "deep": "deep", "tiled": f"tiled {args.tile} um with {border} um borders"}[args.mode]
    timing = ("not run, earlier reports read" if args.skip_deck else
              ", ".join(f"{kind} line {seconds[kind]:.0f} s" for kind in KINDS) + f", {seconds['all']:.0f} s in all")
    lines = [f"drc_latchup: {args.gds}, top {found['top']}, {RULE} of {args.deck} alone, {setup}, "
             f"one run a rule line",
             f"drc_latchup: deck {timing}; {len(markers)} markers; survey {survey_seconds:.0f} s",
             f"drc_latchup: rule distance {reach:g} um; tap cells {len(found['taps'])} in the GDS, {def_taps} in the DEF; "
             f"{found['wells']} wells"]

    # markers of the deck, each at its cause
    if markers:
        lines += ["", f"{'marker':7} {'box (um)':36} {'window':7} {'devices':>11} {'farthest from a tie':>20} "
                  f"{'tap cell':>9}  nearest macro, cells"]
    real_markers = 0
    for number, (kind, shapes) in enumerate(markers, 1):
        box = shapes[0].bbox()
        for shape in shapes[1:]:
            box = box + shape.bbox()
        extent = (box.left, box.bottom, box.right, box.top)
        place = describe_place(extent, components, macros, found["taps"], args.die, args.grid)
        devices = found[kind]["devices"]
        centres = (devices[:, :2] + devices[:, 2:]) / 2
        candidates = numpy.nonzero((centres[:, 0] >= extent[0]) & (centres[:, 0] <= extent[2])
                                   & (centres[:, 1] >= extent[1]) & (centres[:, 1] <= extent[3]))[0]
        inside = [index for index in candidates
                  if any(shape.inside(db.DPoint(*centres[index])) for shape in shapes)]
        farthest = found[kind]["distance"][inside].max() if inside else 0.0
        counts = [f"{len(inside)} {kind}"]
        if farthest > reach:
            real_markers += 1
        common = ", ".join(f"{master} {count}" for master, count in place["cells"].most_common(3))
        lines.append(f"{number:<7} {'%.3f %.3f %.3f %.3f' % extent:36} {place['window']:7} {counts[0]:>11} "
                     f"{distance_text(farthest):>20} {distance_text(place['tap'], 'none'):>9}  {place['macro']}; {common}")

    # the rule's text: every device within the distance of a tie in its own well
    lines += ["", f"{'kind':6} {'devices':>8} {'ties':>6} {'farthest from a tie':>20} {'beyond ' + format(reach, 'g') + ' um':>12}  "
              "where (window, instance)"]
    faults = []
    for kind in KINDS:
        entry = found[kind]
        distance = entry["distance"]
        worst = int(numpy.argmax(distance)) if len(distance) else None
        beyond = numpy.nonzero(distance > reach)[0]
        where = "none"
        if worst is not None:
            place = describe_place(tuple(entry["devices"][worst]), components, macros, found["taps"], args.die, args.grid)
            x, y = entry["devices"][worst][:2]
            where = f"{place['window']} at {x:.3f} {y:.3f}, {place['holder']}"
        lines.append(f"{kind:6} {len(distance):8} {len(entry['ties']):6} "
                     f"{distance_text(distance[worst]) if worst is not None else '-':>20} {len(beyond):12}  {where}")
        for group in cluster(beyond, entry["devices"], reach):
            faults.append((kind, group, entry))

    category = database.create_category(f"{RULE} by distance")
    category.description = f"devices farther than {reach:g} um from every tie in their well"
    if faults:
        lines += ["", f"{'fault':6} {'kind':5} {'box of the devices (um)':36} {'window':7} {'devices':>8} "
                  f"{'farthest':>16} {'tap cell':>9}  nearest macro, cells"]
    for number, (kind, group, entry) in enumerate(faults, 1):
        members = group["members"]
        extent = group["box"]
        place = describe_place(extent, components, macros, found["taps"], args.die, args.grid)
        common = ", ".join(f"{master} {count}" for master, count in place["cells"].most_common(3))
        lines.append(f"{number:<6} {kind:5} {'%.3f %.3f %.3f %.3f' % extent:36} {place['window']:7} {len(members):8} "
                     f"{distance_text(entry['distance'][members].max()):>16} {distance_text(place['tap'], 'none'):>9}  {place['macro']}; {common}")
        item = database.create_item(cell.rdb_id(), category.rdb_id())
        item.add_value(db.DBox(*extent))
        item.add_value(f"{len(members)} {kind} devices, the farthest {distance_text(entry['distance'][members].max())} from a tie")
    database.save(args.report)

    lines.append("")
    lines.append(f"drc_latchup: {len(markers)} markers of {RULE} ({real_markers} with a device beyond {reach:g} um of a tie), "
                 f"{sum(len(group['members']) for _, group, _ in faults)} devices beyond {reach:g} um of a tie "
                 f"in their well in {len(faults)} places")
    verdict = "clean" if not markers and not faults else "FAULTS"
    lines.append(f"drc_latchup: {verdict}")
    with open(args.summary, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict == "clean" else 1


if __name__ == "__main__":
    sys.exit(main())
