#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor

import klayout.db as db
import klayout.rdb as rdb

FINISHED = "drc_standin: deck finished"

# where a listed rule may have markers: anywhere, on the shapes of the kit's cells, of placed vias,
# of a macro's LEF or of the power grid alone, or within the rule's reach of a cut edge of the clip
PLACES = ("anywhere", "cells", "vias", "macros", "grid", "cuts")
SHAPE_PLACES = ("cells", "vias", "macros", "grid")
PLACE_TEXT = {"anywhere": "anywhere", "macros": "on a macro's own shapes", "grid": "on the power grid's shapes",
              "cuts": "on a cut edge", "cells": "in the kit's cells", "vias": "in placed vias"}
KIND_TEXT = {"cells": "kit cell", "vias": "routed via", "wires": "routed wire", "grid vias": "grid via",
             "grid wires": "grid wire", "macros": "macro LEF"}
TOLERANCE = 0.005
PROBE = 0.002


def fail(message):
    raise SystemExit(f"drc_standin: {message}")


def read_places(path, grid):
    places = []
    for number, line in enumerate(open(path), 1):
        for place in read_places_text(line.split(), path, number, grid):
            if place in places:
                fail(f"{path}:{number}: {place[0]},{place[1]} listed twice")
            places.append(place)
    return places


def prepare_deck(deck, work, threads):
    text = open(deck).read()
    if deck.endswith(".lydrc"):
        match = re.search(r"<text>(.*)</text>", text, re.S)
        if not match:
            fail(f"{deck} holds no deck text")
        text = match.group(1).replace("&lt;", "<").replace("&gt;", ">").replace("&quot;", '"').replace("&amp;", "&")

    # The deck runs flat on one small clip. In its deep mode a marker inside a cell is reported once
    # for the cell, not at each placement, so its counts could not be set beside sign-off's.
    settings = {r"deep": "flat", r"tiles\(.*\)": "", r"tile_borders\(.*\)": "", r"threads\(\d+\)": f"threads({threads})"}
    lines = text.split("\n")
    for pattern, replacement in settings.items():
        found = [index for index, line in enumerate(lines) if re.fullmatch(pattern, line.strip())]
        if len(found) != 1:
            fail(f"{deck}: expected one line '{pattern}', found {len(found)}; the deck has changed")
        lines[found[0]] = replacement
    lines.append(f'puts "{FINISHED}"')
    path = os.path.join(work, "deck.drc")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return path


def window_box(place, die, grid):
    width = die[0] / grid[0]
    height = die[1] / grid[1]
    return (place[0] * width, place[1] * height, (place[0] + 1) * width, (place[1] + 1) * height)


def fill_black_boxes(layout, technology_file, lefs):
    # The macros ship no layout. Their LEF pins are drawn into them, on the drawing layer of the
    # pin's metal, so that the wires and supply vias that land on a pin meet its metal. An
    # obstruction that covers the whole macro is a routing blockage, not metal, and is not drawn.
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.produce_obstructions = True
    options.lefdef_config = config
    filled = {}
    blockages = set()
    for lef in lefs:
        macros = db.Layout()
        macros.read(lef, options)
        for macro in macros.each_cell():
            cell = layout.cell(macro.name)
            if cell is None or not cell.is_empty():
                continue
            outline = macro.dbbox()
            shapes = 0
            for index in macros.layer_indexes():
                info = macros.get_info(index)
                if not info.name.endswith((".PIN", ".OBS")):
                    continue
                target = layout.layer(info.layer, 0)
                for shape in macro.shapes(index).each():
                    if info.name.endswith(".OBS") and shape.dbbox() == outline:
                        blockages.add(info.name[:-4])
                        continue
                    cell.shapes(target).insert(shape.dpolygon)
                    shapes += info.name.endswith(".PIN")
            if shapes == 0:
                fail(f"{lef}: macro {macro.name} has no pin shapes")
            filled[macro.name] = outline
    return filled, sorted(blockages)


def layer_numbers(technology_file):
    # LEF layer name to GDS layer and datatype, from the platform's LEF/DEF layer map
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    text = config.layer_map.to_string()
    numbers = {}
    for line in text.splitlines():
        match = re.fullmatch(r"\s*'?([A-Za-z0-9_]+)\s*:\s*(\d+)/(\d+)'?\s*", line)
        if match:
            numbers[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if not numbers:
        fail(f"{technology_file}: no LEF/DEF layer map")
    return numbers


def read_def(path, lefs, numbers, die, macro_names):
    # the DEF that the GDS was streamed from: the power grid's wires by GDS layer, the vias that only
    # the special nets place, and the macros' placements
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_routing = False
    config.produce_special_routing = True
    config.special_routing_suffix = ".SPNET"
    config.special_routing_datatype = 10
    for switch in ("produce_labels", "produce_pins", "produce_cell_outlines", "produce_placement_blockages",
                   "produce_regions", "produce_blockages", "produce_obstructions", "produce_via_geometry"):
        setattr(config, switch, False)
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        fail(f"{path}: {error}")
    top = layout.top_cells()
    if len(top) != 1:
        fail(f"{path}: {len(top)} top cells")
    top = top[0]
    grid = {}
    for index in layout.layer_indexes():
        name = layout.get_info(index).name or ""
        if not name.endswith(".SPNET"):
            continue
        metal = name[:-len(".SPNET")]
        if metal not in numbers:
            fail(f"{path}: special wiring on {metal}, which the layer map does not name")
        grid[numbers[metal]] = index

    placements = sorted((instance.cell.name, str(instance.dcplx_trans)) for instance in top.each_inst()
                        if instance.cell.name in macro_names)

    # vias by the section that places them, and the die
    vias = {name for lef in lefs for name in re.findall(r"^VIA\s+(\S+)", open(lef).read(), re.M)}
    placed = {"SPECIALNETS": set(), "NETS": set()}
    section = None
    area = None
    units = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None and words[0] in ("VIAS", "SPECIALNETS", "NETS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section == "VIAS" and words[0] == "-":
                vias.add(words[1])
            elif section in placed:
                placed[section].update(vias.intersection(words))
            elif words[0] == "UNITS":
                units = float(words[-2])
            elif words[0] == "DIEAREA":
                area = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
    if units is None or area is None or len(area) != 4:
        fail(f"{path}: no UNITS or DIEAREA rectangle")
    size = ((area[2] - area[0]) / units, (area[3] - area[1]) / units)
    if abs(size[0] - die[0]) > 0.001 or abs(size[1] - die[1]) > 0.001:
        fail(f"{path}: die {size[0]} x {size[1]} um, not {die[0]} x {die[1]} um")
    special, routed = placed["SPECIALNETS"], placed["NETS"]
    if not special:
        fail(f"{path}: the special nets place no via")
    if special & routed:
        fail(f"{path}: vias placed by both the special and the routed nets: {', '.join(sorted(special & routed))}")
    return {"layout": layout, "top": top, "grid": grid, "vias": special, "placements": placements}


def cut_windows(gds, die, grid, halo, places, work, technology_file, lefs):
    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{gds} has {len(tops)} top cells")
    top = tops[0]
    extent = top.dbbox()
    if extent.left < -0.001 or extent.bottom < -0.001 or extent.right > die[0] + 0.001 or extent.top > die[1] + 0.001:
        fail(f"{gds}: the layout's extent {extent} exceeds the die of {die[0]} x {die[1]} um")
    filled, blockages = fill_black_boxes(layout, technology_file, lefs) if lefs else ({}, [])
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.parent_cells())
    macros = [instance.dcplx_trans * filled[instance.cell.name]
              for instance in top.each_inst() if instance.cell.name in filled]
    placements = sorted((instance.cell.name, str(instance.dcplx_trans)) for instance in top.each_inst()
                        if instance.cell.name in filled)

    paths = {}
    for place in places:
        box = window_box(place, die, grid)
        clip = layout.clip(top.cell_index(), db.DBox(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo))
        layout.cell(clip).name = f"{top.name}_window_{place[0]}_{place[1]}"
        # Even in flat mode the deck reports a marker of a via rule once in the via's cell, not at
        # each placement, so the clip is flattened.
        layout.cell(clip).flatten(-1, True)
        options = db.SaveLayoutOptions()
        options.format = "GDS2"
        options.clear_cells()
        options.add_cell(clip)
        path = os.path.join(work, f"window_{place[0]}_{place[1]}.gds")
        layout.write(path, options)
        layout.prune_cell(clip, -1)
        paths[place] = path
    return paths, filled, blockages, empty, macros, placements, layout, top


def marker_box(value):
    for kind in ("polygon", "edge_pair", "box", "edge", "path"):
        if getattr(value, f"is_{kind}")():
            return getattr(value, kind)().bbox()
    return None


def categories(database):
    pending = list(database.each_category())
    while pending:
        category = pending.pop()
        subs = list(category.each_sub_category())
        if subs:
            pending.extend(subs)
        else:
            yield category


def rule_name(category):
    # Two outputs of the deck name their rule only in the text: one has a blank name and the rule
    # in its description, the other its name and description run together.
    name = category.name().strip()
    if name and " " not in name:
        return name
    rule = (category.description or name).split(" : ")[0].strip()
    half = len(rule) // 2
    if rule and rule[:half] == rule[half:]:
        rule = rule[:half]
    return rule


def read_markers(report, box, macros):
    database = rdb.ReportDatabase("")
    database.load(report)
    top = database.top_cell_name
    rules = list(categories(database))
    if not rules:
        raise ValueError(f"{report} has no rules")

    # markers in the halo belong to the neighbouring windows
    markers = []
    halo = 0
    names = set()
    for category in rules:
        rule = rule_name(category)
        if not rule:
            raise ValueError(f"{report}: a rule of the deck without a name")
        names.add(rule)
        for item in database.each_item_per_category(category.rdb_id()):
            boxes = [marker_box(value) for value in item.each_value()]
            if not boxes or any(extent is None for extent in boxes):
                raise ValueError(f"{report}: a marker of {rule} has no shape")
            extent = boxes[0]
            for other in boxes[1:]:
                extent = extent + other
            if database.cell_by_id(item.cell_id()).name() != top:
                raise ValueError(f"{report}: a marker of {rule} lies in a cell of the window, not in its top")
            centre = extent.center()
            if not (box[0] <= centre.x < box[2] and box[1] <= centre.y < box[3]):
                halo += 1
                continue
            over = any(macro.contains(centre) for macro in macros)
            markers.append((rule, (extent.left, extent.bottom, extent.right, extent.top), over))
    return names, markers, halo


def clip_box(place, die, grid, halo):
    box = window_box(place, die, grid)
    clip = (max(box[0] - halo, 0.0), max(box[1] - halo, 0.0), min(box[2] + halo, die[0]), min(box[3] + halo, die[1]))
    # an edge of the clip is a cut where it lies inside the die, not on the die's own edge
    cuts = (clip[0] > 0.0, clip[1] > 0.0, clip[2] < die[0], clip[3] < die[1])
    return clip, cuts


def on_cut(box, clip, cuts, reach):
    distances = (box[0] - clip[0], box[1] - clip[1], clip[2] - box[2], clip[3] - box[3])
    return any(cut and distance <= reach for cut, distance in zip(cuts, distances))


def sources(layout, top, box, layers, macro_cells, grid):
    # what the shapes of the rule's layers at a marker belong to: the kit's cells, a macro's LEF,
    # the router's wires and vias, or the power grid's. A shape that lies inside a macro's own
    # shapes there (a routed wire that ends on a pin) adds no edge of its own and is not counted,
    # but a routed one is returned apart.
    probe = db.DBox(*box).enlarged(PROBE, PROBE)
    window = db.Region(probe.to_itype(layout.dbu))
    kinds = set()
    inside = set()
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        parts = collections.defaultdict(db.Region)
        shapes = top.begin_shapes_rec_touching(index, probe)
        while not shapes.at_end():
            shape = shapes.shape()
            if shape.is_text():
                shapes.next()
                continue
            path = shapes.path()
            if not path:
                kind = "wires"
            else:
                name = path[0].inst().cell.name
                if name in macro_cells:
                    kind = "macros"
                elif name.startswith("VIA_") and name[4:] in grid["vias"]:
                    kind = "grid vias"
                elif name.startswith("VIA") or name.startswith("via"):
                    kind = "vias"
                else:
                    kind = "cells"
            parts[kind].insert(shape.polygon.transformed(shapes.trans()))
            shapes.next()

        drawn = parts.pop("macros", db.Region()) & window
        if not drawn.is_empty():
            kinds.add("macros")
        if "wires" in parts:
            special = db.Region()
            if (number, datatype) in grid["grid"]:
                scale = db.ICplxTrans(grid["layout"].dbu / layout.dbu)
                found = grid["top"].begin_shapes_rec_touching(grid["grid"][(number, datatype)], probe)
                special = db.Region(found, scale) & window
            parts["grid wires"] = parts["wires"] & special
            parts["wires"] = parts["wires"] - special
        for kind, region in parts.items():
            region &= window
            if not (region - drawn).is_empty():
                kinds.add(kind)
            elif not region.is_empty() and kind in ("wires", "vias"):
                inside.add(kind)
    return kinds, inside - kinds


def run_window(place, gds, deck, box, macros, timeout):
    stem = os.path.splitext(gds)[0]
    report = stem + ".lyrdb"
    log = stem + ".log"
    for stale in (report, log):
        if os.path.exists(stale):
            os.remove(stale)
    command = ["klayout", "-b", "-r", deck, "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"]
    start = time.monotonic()
    try:
        with open(log, "w") as out:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return place, None, f"timed out after {timeout} s"
    seconds = time.monotonic() - start
    if status != 0:
        return place, None, f"the deck exited with {status}; see {log}"
    if FINISHED not in open(log).read():
        return place, None, f"the deck did not finish; see {log}"
    if not os.path.exists(report):
        return place, None, "the deck wrote no report"

    try:
        names, markers, halo = read_markers(report, box, macros)
    except (ValueError, RuntimeError) as error:
        return place, None, str(error)
    return place, {"seconds": seconds, "names": names, "markers": markers, "halo": halo}, None


def read_rules(path):
    try:
        with open(path, "rb") as handle:
            table = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{path}: {error}")
    if set(table) != {"rule"} or not isinstance(table["rule"], list):
        fail(f"{path}: expected only [[rule]] tables")
    rules = {}
    for number, entry in enumerate(table["rule"], 1):
        needed = {"name", "where", "reason", "evidence"}
        if not needed <= set(entry) or not set(entry) <= needed | {"layers", "reach"}:
            fail(f"{path}: rule {number} needs the keys {', '.join(sorted(needed))}, and may have layers and reach")
        name = entry["name"]
        where = entry["where"]
        if not isinstance(where, list) or not where or not set(where) <= set(PLACES):
            fail(f"{path}: {name}: where must list some of {', '.join(PLACES)}")
        if not all(isinstance(entry[key], str) and entry[key].strip() for key in ("name", "reason", "evidence")):
            fail(f"{path}: {name}: name, reason and evidence must be given")
        if name in rules:
            fail(f"{path}: {name} listed twice")
        layers = []
        for layer in entry.get("layers", []):
            match = re.fullmatch(r"(\d+)/(\d+)", str(layer))
            if not match:
                fail(f"{path}: {name}: layer {layer} is not NUMBER/DATATYPE")
            layers.append((int(match.group(1)), int(match.group(2))))
        if bool(layers) != bool(set(SHAPE_PLACES) & set(where)):
            fail(f"{path}: {name}: layers are given exactly when where holds {', '.join(SHAPE_PLACES)}")
        reach = entry.get("reach", TOLERANCE)
        if not isinstance(reach, (int, float)) or reach < TOLERANCE or "cuts" not in where and "reach" in entry:
            fail(f"{path}: {name}: reach is a distance in um, of at least {TOLERANCE}, for a rule allowed on cuts")
        rules[name] = {"where": set(where), "layers": layers, "reach": float(reach)}
    return rules


def judge(rule, box, rules, clip, cuts, layout, top, macro_cells, grid):
    # the places of one marker, the owners of its shapes, routed shapes inside a macro's shapes
    # there, and whether its rule is allowed there
    entry = rules.get(rule)
    places = set()
    if on_cut(box, clip, cuts, entry["reach"] if entry else TOLERANCE):
        places.add("cuts")
    if entry is None:
        return places, set(), set(), False
    kinds, inside = set(), set()
    if entry["layers"]:
        kinds, inside = sources(layout, top, box, entry["layers"], macro_cells, grid)
        if kinds == {"cells"}:
            places.add("cells")
        if kinds and kinds <= {"vias", "grid vias"}:
            places.add("vias")
        if kinds == {"macros"}:
            places.add("macros")
        if kinds and kinds <= {"grid wires", "grid vias"}:
            places.add("grid")
    return places, kinds, inside, "anywhere" in entry["where"] or bool(entry["where"] & places)


def signoff_stock(draws):
    # markers of one place counted once however many draws ran on it
    distinct = collections.defaultdict(dict)
    summed = collections.Counter()
    window_runs = 0
    for run in draws:
        report = json.load(open(os.path.join(run, "report.json")))
        check = report["checks"].get("drc")
        if check is None:
            fail(f"{run} has no drc check")
        notes = " ".join(check.get("notes", []))
        ran = re.search(r"ran on (\d+) of the die's (\d+) windows", notes)
        figure = check.get("figures", {}).get("drc_stock_markers", {}).get("value")
        if not ran or figure is None:
            fail(f"{run}: no window count or stock marker figure in the drc check")
        window_runs += int(ran.group(1))
        judged = {item["name"].split("/", 1)[1] for item in check["items"] if item["name"].startswith("rule/")}
        counts = collections.Counter()
        violations = os.path.join(run, "drc", "violations.txt")
        for number, line in enumerate(open(violations), 1):
            fields = line.split()
            if len(fields) != 5:
                fail(f"{violations}:{number}: unparsed line")
            try:
                place = tuple(float(field) for field in fields[1:])
            except ValueError:
                fail(f"{violations}:{number}: unparsed line")
            if fields[0] in judged:
                continue
            counts[fields[0]] += 1
            distinct[fields[0]].setdefault(place, set()).add(os.path.normpath(run))
        if sum(counts.values()) != figure:
            fail(f"{run}: {sum(counts.values())} stock markers in {violations}, {figure} in the report")
        summed.update(counts)
    return summed, distinct, window_runs


def read_drawn(path, grid):
    drawn = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        places = read_places_text(fields[:1], path, number, grid)
        if len(fields) < 2 or not places:
            fail(f"{path}:{number}: expected a grid place and the draws that drew it")
        drawn[places[0]] = [os.path.normpath(run) for run in fields[1:]]
    return drawn


def read_places_text(tokens, path, number, grid):
    places = []
    for token in tokens:
        match = re.fullmatch(r"(\d+),(\d+)", token)
        if not match:
            fail(f"{path}:{number}: not a grid place (column,row): {token}")
        place = (int(match.group(1)), int(match.group(2)))
        if not (place[0] < grid[0] and place[1] < grid[1]):
            fail(f"{path}:{number}: {token} lies off the {grid[0]} x {grid[1]} grid")
        places.append(place)
    return places


def main():
    parser = argparse.ArgumentParser(description="the flow's DRC deck on chosen windows of the die's grid")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"),
                        help="windows of sign-off's drc across and up the die")
    parser.add_argument("--windows", required=True, help="grid places column,row, as drc_windows.py --undrawn-out writes them")
    parser.add_argument("--rules", required=True, help="the rules whose markers are allowed, and where")
    parser.add_argument("--deck", required=True, help="the flow's KLayout deck")
    parser.add_argument("--work", required=True, help="folder for the window layouts, logs and reports")
    parser.add_argument("--halo", type=float, default=2.0, help="um cut beyond each window edge")
    parser.add_argument("--jobs", type=int, default=4, help="windows at once")
    parser.add_argument("--threads", type=int, default=1, help="threads of each deck run")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one window")
    parser.add_argument("--macro-lef", nargs="*", default=[], help="LEF of the macros that the layout holds as empty cells")
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology, whose LEF/DEF layer map "
                                                     "reads the macro LEFs and the DEF")
    parser.add_argument("--def", dest="def_file", required=True, help="the DEF that the GDS was streamed from")
    parser.add_argument("--lef", nargs="+", required=True, help="the LEFs that the DEF is read with")
    parser.add_argument("--draws", nargs="*", default=[], help="output folders of signoff run --only drc")
    parser.add_argument("--drawn", help="grid places that draws of this layout drew, as drc_windows.py --drawn-out "
                                        "writes them, to set the stand-in beside sign-off in those windows")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    for path, what in ((args.gds, "layout"), (args.deck, "deck"), (args.windows, "window list"),
                       (args.rules, "rule list")):
        if not os.path.isfile(path):
            fail(f"no {what} {path}")
    for path in args.macro_lef + args.lef + [args.tech, args.def_file] + ([args.drawn] if args.drawn else []):
        if not os.path.isfile(path):
            fail(f"no {path}")
    for run in args.draws:
        for name in ("report.json", os.path.join("drc", "violations.txt")):
            if not os.path.isfile(os.path.join(run, name)):
                fail(f"draw {run} has no {name}")
    rules = read_rules(args.rules)
    places = read_places(args.windows, args.grid)
    drawn = read_drawn(args.drawn, args.grid) if args.drawn else {}
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    deck = prepare_deck(args.deck, args.work, args.threads)

    # windows
    results = {}
    errors = []
    filled, blockages, empty, grid = {}, [], [], None
    if places:
        paths, filled, blockages, empty, macros, placements, layout, top = cut_windows(
            args.gds, args.die, args.grid, args.halo, places, args.work, args.tech, args.macro_lef)
        grid = read_def(args.def_file, args.lef, layer_numbers(args.tech), args.die, set(filled))
        if grid["placements"] != placements:
            fail(f"the macros of {args.gds} are not placed as in {args.def_file}")
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            jobs = [pool.submit(run_window, place, paths[place], deck, window_box(place, args.die, args.grid), macros,
                                args.timeout)
                    for place in places]
            for job in jobs:
                place, result, error = job.result()
                if error:
                    errors.append(f"window {place[0]},{place[1]}: {error}")
                else:
                    results[place] = result

    # every listed rule must be one of the deck's, so that a misspelt name cannot allow nothing unseen
    names = set().union(*(result["names"] for result in results.values())) if results else set()
    if results:
        errors.extend(f"rule {rule} of {args.rules} is not a rule of the deck" for rule in sorted(set(rules) - names))

    # judge every marker in its window
    total = collections.Counter()
    on_macros = collections.Counter()
    on_cuts = collections.Counter()
    macro_shapes = collections.Counter()
    grid_shapes = collections.Counter()
    pinned = collections.Counter()
    refused = collections.Counter()
    refused_markers = []
    for place in places:
        if place not in results:
            continue
        clip, cuts = clip_box(place, args.die, args.grid, args.halo)
        judged = []
        for rule, box, over in results[place]["markers"]:
            where, kinds, inside, passed = judge(rule, box, rules, clip, cuts, layout, top, set(filled), grid)
            judged.append((rule, box, where, passed))
            total[rule] += 1
            on_macros[rule] += over
            on_cuts[rule] += "cuts" in where
            macro_shapes[rule] += "macros" in where
            grid_shapes[rule] += "grid" in where
            pinned[rule] += "macros" in where and bool(inside)
            if not passed:
                refused[rule] += 1
                refused_markers.append((place, rule, box, kinds))
        results[place]["judged"] = judged

    # report
    lines = [f"drc_standin: {args.gds}, die {args.die[0]} x {args.die[1]} um, grid {args.grid[0]} x {args.grid[1]}, "
             f"halo {args.halo} um, deck {args.deck} flat on {args.threads} thread(s) a window",
             f"drc_standin: macros drawn as their LEF pins: {', '.join(sorted(filled)) or 'none'}; "
             f"obstructions of a whole macro, not drawn: {', '.join(blockages) or 'none'}; "
             f"cells left without layout: {', '.join(empty) or 'none'}",
             f"drc_standin: {args.def_file}: grid wires on {len(grid['grid']) if grid else 0} layers, "
             f"{len(grid['vias']) if grid else 0} vias that only the special nets place, "
             f"{len(grid['placements']) if grid else 0} macros placed as in the GDS",
             f"drc_standin: {len(places)} windows listed, {len(results)} ran, {len(errors)} errors; "
             f"allowed rules from {args.rules}: {len(rules)}"]
    if places:
        lines += ["", f"{'window':8} {'box (um)':32} {'seconds':>8} {'markers':>8} {'refused':>8}  by rule"]
    for place in places:
        if place not in results:
            continue
        result = results[place]
        counts = collections.Counter(rule for rule, _, _, _ in result["judged"])
        refusals = sum(1 for _, _, _, passed in result["judged"] if not passed)
        box = window_box(place, args.die, args.grid)
        text = " ".join(f"{rule} {count}" for rule, count in sorted(counts.items()))
        lines.append(f"{place[0]},{place[1]:<6} {'%.3f %.3f %.3f %.3f' % box:32} {result['seconds']:8.1f} "
                     f"{sum(counts.values()):8} {refusals:8}  {text}")
    if results:
        seconds = [result["seconds"] for result in results.values()]
        lines.append(f"drc_standin: {min(seconds):.1f} to {max(seconds):.1f} s a window, {sum(seconds):.0f} s in all; "
                     f"{sum(result['halo'] for result in results.values())} markers in the halos left to their windows")

    summed, distinct, window_runs = signoff_stock(args.draws) if args.draws else ({}, {}, 0)
    header = (f"{'rule':22} {'stand-in':>9} {'on macros':>10} {'on cuts':>8} {'macro shapes':>13} {'grid shapes':>12} "
              f"{'allowed':>22}")
    if args.draws:
        header += f" {'stock, sign-off':>16} {'distinct':>9}"
    lines += ["", header]
    for rule in sorted(set(total) | set(summed) | set(rules)) + ["all"]:
        if rule == "all":
            figures = [sum(counter.values()) for counter in (total, on_macros, on_cuts, macro_shapes, grid_shapes)]
            verdict = f"{sum(refused.values())} refused"
        else:
            figures = [counter[rule] for counter in (total, on_macros, on_cuts, macro_shapes, grid_shapes)]
            verdict = ", ".join(where for where in PLACES if where in rules[rule]["where"]) if rule in rules else "no"
            if refused[rule]:
                verdict = f"{refused[rule]} refused"
        line = f"{rule:22} {figures[0]:9} {figures[1]:10} {figures[2]:8} {figures[3]:13} {figures[4]:12} {verdict:>22}"
        if args.draws:
            stock = sum(summed.values()) if rule == "all" else summed[rule]
            seen = sum(len(found) for found in distinct.values()) if rule == "all" else len(distinct.get(rule, ()))
            line += f" {stock:16} {seen:9}"
        lines.append(line)
    if any(pinned.values()):
        lines.append(f"drc_standin: markers on macro shapes alone with a routed wire or via inside a macro's shape at "
                     "them, not counted: " + ", ".join(f"{rule} {count}" for rule, count in sorted(pinned.items()) if count))
    lines.append(f"drc_standin: stand-in over {len(results)} windows; "
                 + (f"sign-off's stock markers over {len(args.draws)} draws, {window_runs} window runs"
                    if args.draws else "no sign-off draws given"))

    # the stand-in beside sign-off in windows that draws of this layout judged clean
    compared = [place for place in places if place in results and place in drawn]
    if compared and args.draws:
        theirs = collections.Counter()
        for place in compared:
            box = window_box(place, args.die, args.grid)
            runs = {os.path.normpath(run) for run in drawn[place]}
            for rule, found in distinct.items():
                inside = {where for where, seen in found.items() if seen & runs
                          and box[0] <= (where[0] + where[2]) / 2 < box[2] and box[1] <= (where[1] + where[3]) / 2 < box[3]}
                theirs[rule] += len(inside)
        mine = collections.Counter(rule for place in compared for rule, _, _ in results[place]["markers"])
        lines += ["", f"drc_standin: {len(compared)} of the windows were drawn by sign-off and judged clean: "
                      + " ".join(f"{c},{r}" for c, r in compared),
                  f"{'rule':22} {'stand-in':>9} {'sign-off':>9}"]
        for rule in sorted(set(mine) | set(theirs)):
            lines.append(f"{rule:22} {mine[rule]:9} {theirs[rule]:9}")

    # refused markers, each with its window, place and the owners of its shapes
    for place, rule, box, kinds in refused_markers[:200]:
        lines.append(f"drc_standin: refused: window {place[0]},{place[1]} {rule} at "
                     f"({box[0]:.3f}, {box[1]:.3f}; {box[2]:.3f}, {box[3]:.3f}) um"
                     + (", a rule outside the list" if rule not in rules else
                        f", allowed only {' or '.join(PLACE_TEXT[where] for where in sorted(rules[rule]['where']))}")
                     + (f"; shapes of {', '.join(KIND_TEXT[kind] for kind in sorted(kinds))}" if kinds else ""))
    if len(refused_markers) > 200:
        lines.append(f"drc_standin: refused: {len(refused_markers) - 200} more not printed")
    lines.extend(f"drc_standin: {error}" for error in errors)
    if errors:
        verdict = f"FAIL, {len(errors)} errors"
    elif refused:
        verdict = (f"FAIL, {sum(refused.values())} markers outside the allowed rules and places: "
                   + ", ".join(f"{rule} {count}" for rule, count in sorted(refused.items())))
    elif len(results) != len(places):
        verdict = "FAIL, not every window ran"
    else:
        verdict = f"pass, {sum(total.values())} markers in {len(results)} windows, all of allowed rules and places"
    lines.append(f"drc_standin: {verdict}")

    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict.startswith("pass") else 1


if __name__ == "__main__":
    sys.exit(main())
