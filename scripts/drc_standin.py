#!/usr/bin/env python3
import argparse
import collections
import hashlib
import json
import math
import os
import re
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor, as_completed

import klayout.db as db
import klayout.rdb as rdb

FINISHED = "drc_standin: deck finished"

# Kinds of shape that a listed rule may have at its markers: the kit's cells, a macro's own LEF
# shapes, the power grid (the DEF's special nets, wires and vias) and the pads of placed vias. A
# routed wire, a router patch or a shape that the DEF does not hold is never allowed. A marker within
# a rule's reach of a cut edge of the clip is at the place "cuts".
KINDS = ("cells", "macros", "grid", "vias")
PLACES = KINDS + ("cuts", "lef_spacing")

# A rule allowed at "lef_spacing" passes where the deck's edge pair is found again on the clip, every
# shape on both sides is a routed wire, patch or via pad or the grid's, and the gap is at least the
# entry's spacing, which the technology LEF gives the router for any parallel run length.
ROUTED_KINDS = {"wires", "vias", "grid"}
KIND_TEXT = {"cells": "kit cell", "macros": "macro LEF", "grid": "grid", "vias": "placed via", "wires": "routed wire"}
TOLERANCE = 0.005
PROBE = 0.002

# An edge of a pair is met only by the shapes that end on it. The DEF's grid is 1 nm, and a shape
# 1 nm across a gap must not count on both sides of it.
EDGE_PROBE = 0.0005

# Deck lines whose markers are single edges. Each is run again on the window's clip to find the
# edge across the gap from a marker, and must read in the deck exactly as here.
EDGE_RULES = {
    "M4.S.2": ("m4s2 = m4.space(40.nm, projection).edges.with_angle(90)\nm4s2.output(\"M4.S.2\"",
               {"layer": (40, 0), "check": "space", "distance": 40, "angle": 90}),
    "M4.S.3": ("m4.sized(0,48.nm).space(40.nm, projection).edges.with_angle(90).not(m4s2).and(m4).output(\"M4.S.3\"",
               {"layer": (40, 0), "grow": (0, 48), "check": "space", "distance": 40, "angle": 90, "less": "M4.S.2",
                "clip": True}),
    "M4.S.4": ("m4.sized(0,48.nm).notch(40.nm, projection).edges.with_angle(90).not(m4s2).and(m4).output(\"M4.S.4\"",
               {"layer": (40, 0), "grow": (0, 48), "check": "notch", "distance": 40, "angle": 90, "less": "M4.S.2",
                "clip": True}),
    "M4.S.5": ("m4.space(25.nm, projection).edges.with_angle(0).with_length(0..44.nm).output(\"M4.S.5\"",
               {"layer": (40, 0), "check": "space", "distance": 25, "angle": 0, "length": 44}),
    "M5.S.2": ("m5s2 = m5.space(40.nm, projection).edges.with_angle(0)\nm5s2.output(\"M5.S.2\"",
               {"layer": (50, 0), "check": "space", "distance": 40, "angle": 0}),
    "M5.S.3": ("m5.sized(0,48.nm).space(40.nm, projection).edges.with_angle(0).not(m5s2).and(m5).output(\"M5.S.3\"",
               {"layer": (50, 0), "grow": (0, 48), "check": "space", "distance": 40, "angle": 0, "less": "M5.S.2",
                "clip": True}),
    "M5.S.4": ("m5.sized(0,48.nm).notch(40.nm, projection).edges.with_angle(0).not(m5s2).and(m5).output(\"M5.S.4\"",
               {"layer": (50, 0), "grow": (0, 48), "check": "notch", "distance": 40, "angle": 0, "less": "M5.S.2",
                "clip": True}),
    "M5.S.5": ("m5.space(25.nm, projection).edges.with_angle(90).with_length(0..44.nm).output(\"M5.S.5\"",
               {"layer": (50, 0), "check": "space", "distance": 25, "angle": 90, "length": 44}),
    "M8.S.3": ("m8.space(46.nm, projection).edges.with_length(0..80.nm).output(\"M8.S.3\"",
               {"layer": (80, 0), "check": "space", "distance": 46, "length": 80}),
    "M8.W.2": ("m8.width(60.nm, projection).edges.with_length(0..400.nm).output(\"M8.W.2\"",
               {"layer": (80, 0), "check": "width", "distance": 60, "length": 400}),
}

# Deck lines that mark a via cut by the metal around it. A marked cut of a placed via is judged on
# that via's own shapes when they alone give the marker, so a wire that joins the via's pad takes
# no part in it.
CUT_RULES = {
    "V2.M3.AUX.2": ("v2.not_interacting(m3.enclosing(v2, 1.dbu, projection, two_opposite_sides_allowed).edges)"
                    ".output(\"V2.M3.AUX.2\"", {"cut": (25, 0), "metal": (30, 0), "angle": None}),
    "V4.M5.AUX.2": ("v4.not_interacting(m5.enclosing(v4, 1.dbu, projection, two_opposite_sides_allowed).edges"
                    ".with_angle(90)).output(\"V4.M5.AUX.2\"", {"cut": (45, 0), "metal": (50, 0), "angle": 90}),
    "V5.M6.AUX.2": ("v5.not_interacting(m6.enclosing(v5, 1.dbu, projection, two_opposite_sides_allowed).edges"
                    ".with_angle(90)).output(\"V5.M6.AUX.2\"", {"cut": (55, 0), "metal": (60, 0), "angle": 90}),
    "V6.M7.AUX.2": ("v6.not_interacting(m7.enclosing(v6, 1.dbu, projection, two_opposite_sides_allowed).edges"
                    ".with_angle(90)).output(\"V6.M7.AUX.2\"", {"cut": (65, 0), "metal": (70, 0), "angle": 90}),
    "V7.M8.AUX.2": ("v7.not_interacting(m8.enclosing(v7, 1.dbu, projection, two_opposite_sides_allowed).edges"
                    ".with_angle(90)).output(\"V7.M8.AUX.2\"", {"cut": (75, 0), "metal": (80, 0), "angle": 90}),
}

# drawing layers of the metals and vias, for the rules that the list does not name
METAL_LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0), "M6": (60, 0),
                "M7": (70, 0), "M8": (80, 0), "M9": (90, 0), "V0": (18, 0), "V1": (21, 0), "V2": (25, 0),
                "V3": (35, 0), "V4": (45, 0), "V5": (55, 0), "V6": (65, 0), "V7": (75, 0), "V8": (85, 0)}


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

    # the lines that the judgement runs again must be the deck's own
    for rule, (line, _) in list(EDGE_RULES.items()) + list(CUT_RULES.items()):
        if line not in text:
            fail(f"{deck}: the line of {rule} is not '{line}'; the deck has changed")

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


def route_points(tokens, state, vias):
    # the via placements and patches of one line of a DEF net's routing; state holds the layer and
    # the last point, which run on from line to line
    placed, patches = [], []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NEW"):
            state["layer"] = tokens[index + 1] if index + 1 < len(tokens) else None
            state["point"] = None
            index += 2
            continue
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if index > 0 and tokens[index - 1] == "RECT" and state["point"] and len(values) == 4:
                x, y = state["point"]
                offsets = [int(value) for value in values]
                patches.append((state["layer"], (x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3])))
            elif len(values) >= 2 and all(re.fullmatch(r"-?\d+|\*", value) for value in values[:2]):
                last = state["point"] or (None, None)
                state["point"] = (last[0] if values[0] == "*" else int(values[0]),
                                  last[1] if values[1] == "*" else int(values[1]))
            index = close + 1
            continue
        if token in vias and state["point"] and None not in state["point"]:
            placed.append((token, state["point"]))
        index += 1
    return placed, patches


def read_def(path, lefs, technology_file, die, macro_names):
    # the DEF that the GDS was streamed from: every wire with its net, the nets of the placed vias
    # and the router's patches, the special nets, and the names of the placed cells and macros
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_net_names = True
    config.net_property_name = "net"
    config.instance_property_name = "name"
    config.produce_routing = True
    config.produce_special_routing = True
    for switch in ("produce_labels", "produce_pins", "produce_cell_outlines", "produce_placement_blockages",
                   "produce_regions", "produce_blockages", "produce_obstructions", "produce_via_geometry"):
        setattr(config, switch, False)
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
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.shapes(index).is_empty():
            layers[(info.layer, info.datatype)] = index

    vias = {name for lef in lefs for name in re.findall(r"^VIA\s+(\S+)", open(lef).read(), re.M)}
    section = None
    area = None
    units = None
    net = None
    special = set()
    placed = {}
    patches = set()
    state = {"layer": None, "point": None}
    with open(path) as handle:
        for line in handle:
            words = line.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            if section is None and words[0] in ("VIAS", "SPECIALNETS", "NETS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section == "VIAS" and words[0] == "-":
                vias.add(words[1])
            elif section in ("SPECIALNETS", "NETS"):
                if words[0] == "-":
                    net = words[1]
                    state = {"layer": None, "point": None}
                    if section == "SPECIALNETS":
                        special.add(net)
                found, rectangles = route_points(words, state, vias)
                for name, point in found:
                    placed[(name, point)] = net
                if section == "NETS":
                    patches.update((net, layer, box) for layer, box in rectangles)
            elif words[0] == "UNITS":
                units = float(words[-2])
            elif words[0] == "DIEAREA":
                area = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
    if units is None or area is None or len(area) != 4:
        fail(f"{path}: no UNITS or DIEAREA rectangle")
    size = ((area[2] - area[0]) / units, (area[3] - area[1]) / units)
    if abs(size[0] - die[0]) > 0.001 or abs(size[1] - die[1]) > 0.001:
        fail(f"{path}: die {size[0]} x {size[1]} um, not {die[0]} x {die[1]} um")
    if not special:
        fail(f"{path}: no special nets")
    grid_vias = {name for (name, _), owner in placed.items() if owner in special}
    if not grid_vias:
        fail(f"{path}: the special nets place no via")

    macros = {}
    for instance in top.each_inst():
        if instance.cell.name in macro_names:
            macros[str(instance.dcplx_trans)] = (instance.property("name"), instance.cell.name)
    return {"layout": layout, "top": top, "layers": layers, "units": units, "special": special, "vias": placed,
            "grid vias": grid_vias, "patches": patches, "macros": macros, "cells": None}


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
        options.gds2_write_timestamps = False
        options.clear_cells()
        options.add_cell(clip)
        path = os.path.join(work, f"window_{place[0]}_{place[1]}.gds")
        layout.write(path, options)
        layout.prune_cell(clip, -1)
        paths[place] = path
    return paths, filled, blockages, empty, macros, layout, top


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
            values = list(item.each_value())
            boxes = [marker_box(value) for value in values]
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
            edge = values[0].edge() if len(values) == 1 and values[0].is_edge() else None
            markers.append((rule, (extent.left, extent.bottom, extent.right, extent.top), over, edge))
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


def window_key(gds, deck, version):
    hasher = hashlib.sha256(version.encode())
    for path in (gds, deck):
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()


def run_window(place, gds, deck, box, macros, timeout, reuse, version):
    stem = os.path.splitext(gds)[0]
    report = stem + ".lyrdb"
    log = stem + ".log"
    record = stem + ".json"
    key = window_key(gds, deck, version)

    # a deck run of the same clip and deck is taken again when asked for
    kept = None
    if reuse and os.path.exists(record) and os.path.exists(report) and os.path.exists(log):
        kept = json.load(open(record))
        if kept.get("key") != key or FINISHED not in open(log).read():
            kept = None
    if kept:
        seconds = kept["seconds"]
    else:
        for stale in (report, log, record):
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
        with open(record, "w") as out:
            json.dump({"key": key, "seconds": seconds}, out)

    try:
        names, markers, halo = read_markers(report, box, macros)
        edges = edge_checks(gds, {rule for rule, _, _, _ in markers if rule in EDGE_RULES})
    except (ValueError, RuntimeError) as error:
        return place, None, str(error)
    return place, {"seconds": seconds, "names": names, "markers": markers, "halo": halo, "edges": edges,
                   "reused": bool(kept)}, None


def edge_lines(edges):
    # axis-parallel edges by the line they lie on, each with its span along the line
    lines = collections.defaultdict(list)
    for number, edge in edges:
        if edge.dx() == 0:
            lines[("v", edge.x1)].append((min(edge.y1, edge.y2), max(edge.y1, edge.y2), number))
        elif edge.dy() == 0:
            lines[("h", edge.y1)].append((min(edge.x1, edge.x2), max(edge.x1, edge.x2), number))
    return lines


def edge_checks(gds, rules):
    # the edge pairs of each rule's line on the window's clip, and the edges that the line outputs
    if not rules:
        return {}
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    dbu = layout.dbu

    def length(nm):
        return round(nm / 1000 / dbu)

    regions = {}
    outputs = {}
    found = {}

    def region(layer):
        if layer not in regions:
            index = layout.find_layer(*layer)
            regions[layer] = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
        return regions[layer]

    def evaluate(rule):
        spec = EDGE_RULES[rule][1]
        shapes = region(spec["layer"])
        if "grow" in spec:
            shapes = shapes.sized(length(spec["grow"][0]), length(spec["grow"][1]), 2)
        check = {"space": shapes.space_check, "notch": shapes.notch_check, "width": shapes.width_check}[spec["check"]]
        pairs = check(length(spec["distance"]), False, db.Region.Projection)
        edges = pairs.edges()
        if "angle" in spec:
            edges = edges.with_angle(spec["angle"], False)
        if "less" in spec:
            edges = edges - evaluate(spec["less"])[1]
        if spec.get("clip"):
            edges = edges & region(spec["layer"])
        if "length" in spec:
            edges = edges.with_length(0, length(spec["length"]), False)
        outputs[rule] = (pairs, edges)
        return outputs[rule]

    for rule in sorted(rules):
        pairs, edges = outputs.get(rule) or evaluate(rule)
        listed = [(pair.first, pair.second) for pair in pairs.each()]
        found[rule] = {"dbu": dbu, "pairs": listed, "grow": EDGE_RULES[rule][1].get("grow", (0, 0)),
                       "layer": EDGE_RULES[rule][1]["layer"],
                       "sides": edge_lines([(number * 2 + side, pair[side]) for number, pair in enumerate(listed)
                                            for side in (0, 1)]),
                       "output": edge_lines(enumerate(edges.each()))}
    return found


def overlapping(lines, edge, dbu):
    # the entries of an edge index that lie on the marker's line and overlap it
    ends = [round(value / dbu) for value in (edge.x1, edge.y1, edge.x2, edge.y2)]
    if ends[0] == ends[2]:
        key, low, high = ("v", ends[0]), min(ends[1], ends[3]), max(ends[1], ends[3])
    elif ends[1] == ends[3]:
        key, low, high = ("h", ends[1]), min(ends[0], ends[2]), max(ends[0], ends[2])
    else:
        return []
    return [number for start, end, number in lines.get(key, ())
            if min(high, end) - max(low, start) > 0 or (low == high and start <= low <= end)]

def edge_box(edge, margin):
    return db.DBox(min(edge.x1, edge.x2), min(edge.y1, edge.y2), max(edge.x1, edge.x2), max(edge.y1, edge.y2)).enlarged(
        margin, margin)


class Owners:
    # the shapes of the GDS at a place, each with its kind and owner: a kit cell, a macro's LEF, a
    # grid wire or via of a special net, a placed via of a routed net, or a routed wire or patch

    def __init__(self, layout, top, macro_cells, design, names):
        self.layout = layout
        self.top = top
        self.macro_cells = macro_cells
        self.design = design
        self.names = names
        self.wires = {}
        self.cells = None

    def pieces(self, box, layers):
        found = []
        for layer in layers:
            index = self.layout.find_layer(*layer)
            if index is None:
                continue
            shapes = self.top.begin_shapes_rec_touching(index, box)
            while not shapes.at_end():
                shape = shapes.shape()
                if not shape.is_text():
                    polygon = shape.polygon.transformed(shapes.trans())
                    kind, owner, instance = self.owner(shapes.path(), polygon, layer)
                    found.append({"layer": layer, "kind": kind, "owner": owner, "polygon": polygon,
                                  "box": polygon.bbox().to_dtype(self.layout.dbu), "instance": instance})
                shapes.next()
        return found

    def owner(self, path, polygon, layer):
        if not path:
            return self.wire(layer, polygon.bbox().to_dtype(self.layout.dbu)) + (None,)
        instance = path[0].inst()
        name = instance.cell.name
        if name in self.macro_cells:
            placed = self.design["macros"].get(str(instance.dcplx_trans))
            return "macros", f"macro {placed[0] if placed else name}", None
        if name.startswith("VIA_"):
            via = name[4:]
            units = self.design["units"]
            where = instance.dcplx_trans.disp
            net = self.design["vias"].get((via, (round(where.x * units), round(where.y * units))))
            if net in self.design["special"]:
                return "grid", f"grid {net} via {via}", instance
            if net:
                return "vias", f"{net} via {via}", instance
            return "wires", f"via {via} placed by no net of the DEF", instance
        return "cells", f"cell {self.cell(instance)} ({name})", None

    def wire(self, layer, box):
        key = (layer, box.left, box.bottom, box.right, box.top)
        if key in self.wires:
            return self.wires[key]
        design = self.design
        found = None
        if layer in design["layers"]:
            best = 0.0
            for shape in design["top"].shapes(design["layers"][layer]).each_touching(box):
                other = shape.dbbox()
                if other == box:
                    found = shape
                    break
                overlap = (other & box).area() if other.overlaps(box) else 0.0
                if overlap > best:
                    best, found = overlap, shape
        net = found.property("net") if found is not None else None
        if net is None:
            result = ("wires", "no wire of the DEF")
        elif net in design["special"]:
            result = ("grid", f"grid {net}")
        else:
            units = design["units"]
            rectangle = tuple(round(value * units) for value in (box.left, box.bottom, box.right, box.top))
            patch = (net, self.names.get(layer), rectangle) in design["patches"]
            result = ("wires", f"{net} {'patch' if patch else 'wire'}")
        self.wires[key] = result
        return result

    def cell(self, instance):
        if self.cells is None:
            self.cells = {(placed.cell.name, str(placed.dcplx_trans)): placed.property("name")
                          for placed in self.design["top"].each_inst()}
        return self.cells.get((instance.cell.name, str(instance.dcplx_trans)), "not in the DEF")

    def own_via(self, cuts, spec):
        # a cut of one placed via that the via's own metal alone marks, with that metal
        if len(cuts) != 1 or cuts[0]["instance"] is None:
            return None
        instance = cuts[0]["instance"]
        index = self.layout.find_layer(*spec["metal"])
        if index is None:
            return None
        trans = instance.cplx_trans
        metal = db.Region(instance.cell.begin_shapes_rec(index)).transformed(trans)
        cut = db.Region(cuts[0]["polygon"])
        pairs = metal.enclosing_check(cut, 1, False, db.Region.Projection, None, None, None, True,
                                      db.Region.NoOppositeFilter, db.Region.TwoOppositeSidesAllowed)
        edges = pairs.edges()
        if spec["angle"] is not None:
            edges = edges.with_angle(spec["angle"], False)
        if cut.not_interacting(edges).is_empty():
            return None
        pads = [dict(cuts[0], layer=spec["metal"], polygon=polygon, box=polygon.bbox().to_dtype(self.layout.dbu))
                for polygon in metal.each()]
        return cuts + pads


def rule_layers(rule):
    # the metals and vias that a rule's name gives, for a rule that the list does not name
    return [METAL_LAYERS[part] for part in rule.split(".") if part in METAL_LAYERS]


def marker_sides(rule, box, edge, entry, checks, owners):
    # the shapes at a marker as one or two sides, each with the box that found it, and how
    marker = db.DBox(*box)
    if rule in EDGE_RULES and edge is not None and rule in checks:
        found = checks[rule]
        dbu = found["dbu"]
        layer = found["layer"]
        if not overlapping(found["output"], edge, dbu):
            return [], "not found again", None
        probe = edge_box(edge, EDGE_PROBE)
        near = owners.pieces(probe, [layer])
        across = []
        how = "across"
        seen = set()
        far = None
        gap = None
        for number in overlapping(found["sides"], edge, dbu):
            partner = found["pairs"][number // 2][1 - number % 2].to_dtype(dbu)
            here, there = edge_box(edge, 0), edge_box(partner, 0)
            apart = math.hypot(max(0.0, max(here.left, there.left) - min(here.right, there.right)),
                               max(0.0, max(here.bottom, there.bottom) - min(here.top, there.top)))
            gap = apart if gap is None else min(gap, apart)
            reach = edge_box(partner, EDGE_PROBE)
            far = reach if far is None else far + reach
            pieces = owners.pieces(reach, [layer])
            if not pieces and found["grow"] != (0, 0):
                # The partner's own edge lies beyond the part of the grown edge that faces the
                # marker, so its shapes are found by their grown extent.
                grow = (found["grow"][0] / 1000, found["grow"][1] / 1000)
                pieces = [piece for piece in owners.pieces(reach.enlarged(*grow), [layer])
                          if piece["box"].enlarged(*grow).touches(reach)]
                how = "grown"
            for piece in pieces:
                key = (piece["layer"], str(piece["box"]), piece["owner"])
                if key not in seen:
                    seen.add(key)
                    across.append(piece)
        if not across:
            return [(probe, near)], "nothing across", gap
        return [(probe, near), (far, across)], how, gap
    if rule in CUT_RULES:
        spec = CUT_RULES[rule][1]
        probe = marker.enlarged(PROBE, PROBE)
        own = owners.own_via(owners.pieces(probe, [spec["cut"]]), spec)
        if own:
            return [(probe, own)], "own via", None
        return [(probe, owners.pieces(probe, [spec["cut"], spec["metal"]]))], "shapes", None
    layers = entry["layers"] if entry and entry["layers"] else rule_layers(rule)
    reach = entry["across"] if entry else PROBE
    probe = marker.enlarged(reach, reach)
    return [(probe, owners.pieces(probe, layers))], "shapes", None


def inside_macros(sides, layout):
    # A routed wire or via whose part at the marker lies inside a macro's own shapes there (a wire
    # that the router ends on an SRAM pin) adds no edge of its own and is not counted.
    counted = []
    inside = 0
    for probe, pieces in sides:
        window = db.Region(probe.to_itype(layout.dbu))
        drawn = db.Region()
        for piece in pieces:
            if piece["kind"] == "macros":
                drawn.insert(piece["polygon"])
        kept = []
        for piece in pieces:
            if piece["kind"] in ("wires", "vias") and not drawn.is_empty():
                part = db.Region(piece["polygon"]) & window
                if not part.is_empty() and (part - drawn).is_empty():
                    inside += 1
                    continue
            kept.append(piece)
        counted.append((probe, kept))
    return counted, inside


def judge(rule, box, edge, rules, clip, cuts, checks, owners):
    entry = rules.get(rule)
    on_cuts = on_cut(box, clip, cuts, entry["reach"] if entry else TOLERANCE)
    sides, how, gap = marker_sides(rule, box, edge, entry, checks, owners)
    sides, inside = inside_macros(sides, owners.layout)
    kinds = {piece["kind"] for _, pieces in sides for piece in pieces}
    if entry is None:
        passed, reason = False, "a rule outside the list"
    elif on_cuts and "cuts" in entry["where"]:
        passed, reason = True, ""
    elif how == "not found again":
        passed, reason = False, "the deck's marker was not found again on the clip, so its sides are unknown"
    elif how == "nothing across":
        passed, reason = False, "no shape found across the gap"
    elif "lef_spacing" in entry["where"]:
        passed = (how in ("across", "grown") and len(sides) == 2 and all(pieces for _, pieces in sides)
                  and kinds <= ROUTED_KINDS and gap is not None and gap >= entry["spacing"] - 0.0005)
        reason = "" if passed else (f"allowed only between routed or grid shapes at least {entry['spacing'] * 1000:.0f} nm "
                                    f"apart (gap {'unknown' if gap is None else '%.0f nm' % (gap * 1000)})")
    else:
        allowed = entry["where"] - {"cuts"}
        passed = bool(kinds) and kinds <= allowed
        reason = "" if passed else (f"allowed only at {' or '.join(KIND_TEXT[kind] for kind in sorted(allowed))} "
                                    f"shapes" if allowed else "allowed only on a cut edge")
    return {"passed": passed, "reason": reason, "sides": sides, "how": how, "kinds": kinds, "inside": inside,
            "cuts": on_cuts}


def piece_text(piece, names):
    box = piece["box"]
    return (f"{names.get(piece['layer'], '%d/%d' % piece['layer'])} ({box.left:.3f}, {box.bottom:.3f}; {box.right:.3f}, "
            f"{box.top:.3f}) {piece['owner']}")


def sides_text(sides, names):
    labels = ("marker side", "across") if len(sides) == 2 else ("shapes",)
    parts = []
    for label, (_, pieces) in zip(labels, sides):
        parts.append(f"{label}: " + (", ".join(piece_text(piece, names) for piece in pieces) or "none"))
    return "; ".join(parts)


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
        if not needed <= set(entry) or not set(entry) <= needed | {"layers", "reach", "across", "spacing"}:
            fail(f"{path}: rule {number} needs the keys {', '.join(sorted(needed))}, and may have layers, reach, "
                 "across and spacing")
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
        if bool(layers) != bool(set(KINDS) & set(where)):
            fail(f"{path}: {name}: layers are given exactly when where holds {', '.join(KINDS)}")
        fixed = ([EDGE_RULES[name][1]["layer"]] if name in EDGE_RULES else
                 [CUT_RULES[name][1]["cut"], CUT_RULES[name][1]["metal"]] if name in CUT_RULES else [])
        if layers and not set(fixed) <= set(layers):
            fail(f"{path}: {name}: layers must hold the layers of the deck's line, "
                 + ", ".join("%d/%d" % layer for layer in fixed))
        reach = entry.get("reach", TOLERANCE)
        if not isinstance(reach, (int, float)) or reach < TOLERANCE or "cuts" not in where and "reach" in entry:
            fail(f"{path}: {name}: reach is a distance in um, of at least {TOLERANCE}, for a rule allowed on cuts")
        across = entry.get("across", PROBE)
        if not isinstance(across, (int, float)) or across < PROBE or name in EDGE_RULES and "across" in entry:
            fail(f"{path}: {name}: across is a distance in um of at least {PROBE}, for a rule whose markers the deck's "
                 "line does not give by edge pairs")
        spacing = entry.get("spacing")
        if ("lef_spacing" in where) != (spacing is not None) or "lef_spacing" in where and (
                len(where) != 1 or name not in EDGE_RULES or not isinstance(spacing, (int, float)) or spacing <= 0):
            fail(f"{path}: {name}: lef_spacing stands alone, for a rule of the deck's edge lines, with a spacing in um")
        rules[name] = {"where": set(where), "layers": layers, "reach": float(reach), "across": float(across),
                       "spacing": float(spacing or 0)}
    return rules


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
    parser.add_argument("--reuse", action="store_true", help="take a window's deck report from the work folder when "
                                                             "it is of the same clip and deck")
    parser.add_argument("--macro-lef", nargs="*", default=[], help="LEF of the macros that the layout holds as empty cells")
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology, whose LEF/DEF layer map "
                                                     "reads the macro LEFs and the DEF")
    parser.add_argument("--def", dest="def_file", required=True, help="the DEF that the GDS was streamed from")
    parser.add_argument("--lef", nargs="+", required=True, help="the LEFs that the DEF is read with")
    parser.add_argument("--draws", nargs="*", default=[], help="output folders of signoff run --only drc")
    parser.add_argument("--drawn", help="grid places that draws of this layout drew, as drc_windows.py --drawn-out "
                                        "writes them, to set the stand-in beside sign-off in those windows")
    parser.add_argument("--report", required=True)
    parser.add_argument("--refused-out", help="every refused marker with the shapes and owners at it, one a line")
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
    names = {number: name for name, number in layer_numbers(args.tech).items()}

    # windows, each judged as soon as its deck run ends while the other windows run
    results = {}
    errors = []
    filled, blockages, empty, design = {}, [], [], None
    counts = collections.defaultdict(collections.Counter)
    mixes = collections.defaultdict(collections.Counter)
    refused_markers = []
    judging = 0.0
    if places:
        paths, filled, blockages, empty, macros, layout, top = cut_windows(
            args.gds, args.die, args.grid, args.halo, places, args.work, args.tech, args.macro_lef)
        design = read_def(args.def_file, args.lef, args.tech, args.die, set(filled))
        placements = sorted((instance.cell.name, str(instance.dcplx_trans)) for instance in top.each_inst()
                            if instance.cell.name in filled)
        if sorted((cell, trans) for trans, (_, cell) in design["macros"].items()) != placements:
            fail(f"the macros of {args.gds} are not placed as in {args.def_file}")
        owners = Owners(layout, top, set(filled), design, names)
        version = subprocess.run(["klayout", "-v"], capture_output=True, text=True).stdout.strip()
        if not version:
            fail("klayout -v gave no version")
        with ThreadPoolExecutor(max_workers=args.jobs) as pool:
            jobs = [pool.submit(run_window, place, paths[place], deck, window_box(place, args.die, args.grid), macros,
                                args.timeout, args.reuse, version)
                    for place in places]
            for job in as_completed(jobs):
                place, result, error = job.result()
                if error:
                    errors.append(f"window {place[0]},{place[1]}: {error}")
                    continue
                results[place] = result
                started = time.monotonic()
                kind = "drawn" if place in drawn else "not drawn"
                clip, cuts = clip_box(place, args.die, args.grid, args.halo)
                judged = []
                for rule, box, over, edge in result["markers"]:
                    verdict = judge(rule, box, edge, rules, clip, cuts, result["edges"], owners)
                    judged.append((rule, verdict["passed"]))
                    tally = counts[rule]
                    tally["markers"] += 1
                    tally[kind] += 1
                    tally["over macros"] += over
                    tally["on cuts"] += verdict["cuts"]
                    tally[verdict["how"]] += 1
                    tally["inside"] += bool(verdict["inside"])
                    if verdict["passed"] and verdict["kinds"]:
                        mixes[rule]["+".join(sorted(verdict["kinds"]))] += 1
                    if not verdict["passed"]:
                        tally[f"refused {kind}"] += 1
                        refused_markers.append((place, kind, rule, box, verdict))
                result["judged"] = judged
                judging += time.monotonic() - started
    refused_markers.sort(key=lambda item: (places.index(item[0]), item[2], item[3]))

    # every listed rule must be one of the deck's, so that a misspelt name cannot allow nothing unseen
    found_names = set().union(*(result["names"] for result in results.values())) if results else set()
    if results:
        errors.extend(f"rule {rule} of {args.rules} is not a rule of the deck" for rule in sorted(set(rules) - found_names))

    # report
    lines = [f"drc_standin: {args.gds}, die {args.die[0]} x {args.die[1]} um, grid {args.grid[0]} x {args.grid[1]}, "
             f"halo {args.halo} um, deck {args.deck} flat on {args.threads} thread(s) a window",
             f"drc_standin: macros drawn as their LEF pins: {', '.join(sorted(filled)) or 'none'}; "
             f"obstructions of a whole macro, not drawn: {', '.join(blockages) or 'none'}; "
             f"cells left without layout: {', '.join(empty) or 'none'}",
             f"drc_standin: {args.def_file}: special nets {', '.join(sorted(design['special'])) if design else 'none'}, "
             f"{len(design['vias']) if design else 0} via placements, {len(design['grid vias']) if design else 0} vias "
             f"that the special nets place, {len(design['patches']) if design else 0} patches of routed nets, "
             f"{len(design['macros']) if design else 0} macros placed as in the GDS",
             f"drc_standin: {len(places)} windows listed, {len(results)} ran "
             f"({sum(result['reused'] for result in results.values())} deck reports taken again), {len(errors)} errors; "
             f"{sum(place in drawn for place in places)} of them drawn by sign-off"
             + ("" if args.drawn else " (no list of drawn windows given)")
             + f"; allowed rules from {args.rules}: {len(rules)}"]
    if places:
        lines += ["", f"{'window':8} {'kind':10} {'box (um)':32} {'seconds':>8} {'markers':>8} {'refused':>8}  by rule"]
    for place in places:
        if place not in results:
            continue
        result = results[place]
        tally = collections.Counter(rule for rule, _ in result["judged"])
        refusals = sum(1 for _, passed in result["judged"] if not passed)
        box = window_box(place, args.die, args.grid)
        text = " ".join(f"{rule} {count}" for rule, count in sorted(tally.items()))
        lines.append(f"{place[0]},{place[1]:<6} {'drawn' if place in drawn else 'not drawn':10} "
                     f"{'%.3f %.3f %.3f %.3f' % box:32} {result['seconds']:8.1f} {sum(tally.values()):8} {refusals:8}  {text}")
    if results:
        seconds = [result["seconds"] for result in results.values()]
        lines.append(f"drc_standin: {min(seconds):.1f} to {max(seconds):.1f} s a window, {sum(seconds):.0f} s in all; "
                     f"{sum(result['halo'] for result in results.values())} markers in the halos left to their windows; "
                     f"judged in {judging:.0f} s")

    summed, distinct, window_runs = signoff_stock(args.draws) if args.draws else ({}, {}, 0)
    columns = ("markers", "drawn", "not drawn", "over macros", "on cuts", "across", "grown", "own via", "shapes",
               "refused drawn", "refused not drawn")
    header = " ".join(f"{column:>{max(len(column), 7)}}" for column in columns)
    header = f"{'rule':22} {header} {'allowed':>22}"
    if args.draws:
        header += f" {'stock, sign-off':>16} {'distinct':>9}"
    lines += ["", header]
    total = collections.Counter()
    for rule in sorted(set(counts) | set(summed) | set(rules)) + ["all"]:
        tally = total if rule == "all" else counts[rule]
        if rule != "all":
            total.update(tally)
        figures = " ".join(f"{tally[column]:>{max(len(column), 7)}}" for column in columns)
        if rule == "all":
            verdict = f"{total['refused drawn'] + total['refused not drawn']} refused"
        elif rule in rules:
            verdict = ", ".join(where for where in PLACES if where in rules[rule]["where"])
        else:
            verdict = "not listed"
        line = f"{rule:22} {figures} {verdict:>22}"
        if args.draws:
            stock = sum(summed.values()) if rule == "all" else summed[rule]
            seen = sum(len(found) for found in distinct.values()) if rule == "all" else len(distinct.get(rule, ()))
            line += f" {stock:16} {seen:9}"
        lines.append(line)
    lines.append("drc_standin: across counts markers judged with the shapes on both sides of the gap, grown those "
                 "whose far side was found by the deck's growth, own via cuts judged on their via's own shapes, "
                 "shapes the shapes at the marker")
    if mixes:
        lines.append("drc_standin: owners of the shapes at the allowed markers: "
                     + "; ".join(f"{rule} " + ", ".join(f"{mix} {count}" for mix, count in sorted(mixes[rule].items()))
                                 for rule in sorted(mixes)))
    if total["inside"]:
        lines.append("drc_standin: markers with a routed wire or via inside a macro's shape at them, not counted: "
                     + ", ".join(f"{rule} {counts[rule]['inside']}" for rule in sorted(counts) if counts[rule]["inside"]))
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
        mine = collections.Counter(rule for place in compared for rule, _, _, _ in results[place]["markers"])
        lines += ["", f"drc_standin: {len(compared)} of the windows were drawn by sign-off and judged clean: "
                      + " ".join(f"{c},{r}" for c, r in compared),
                  f"{'rule':22} {'stand-in':>9} {'sign-off':>9}"]
        for rule in sorted(set(mine) | set(theirs)):
            lines.append(f"{rule:22} {mine[rule]:9} {theirs[rule]:9}")

    # refused markers, each with its window, place and the shapes and owners on each side of it
    refusals = []
    for place, kind, rule, box, verdict in refused_markers:
        refusals.append(f"window {place[0]},{place[1]} ({kind}) {rule} at ({box[0]:.3f}, {box[1]:.3f}; {box[2]:.3f}, "
                        f"{box[3]:.3f}) um, {verdict['reason']}; {sides_text(verdict['sides'], names)}")
    lines.extend(f"drc_standin: refused: {text}" for text in refusals[:200])
    if len(refusals) > 200:
        lines.append(f"drc_standin: refused: {len(refusals) - 200} more not printed")
    if args.refused_out:
        # the same shapes marked on both sides of a gap, and by more than one rule, are one pair
        pairs = collections.defaultdict(lambda: [set(), set()])
        nets = collections.Counter()
        for place, _, rule, _, verdict in refused_markers:
            shapes = sorted({piece_text(piece, names) for _, pieces in verdict["sides"] for piece in pieces})
            pairs[" | ".join(shapes)][0].add(rule)
            pairs[" | ".join(shapes)][1].add(f"{place[0]},{place[1]}")
            nets.update({piece["owner"].split()[0] for _, pieces in verdict["sides"] for piece in pieces
                         if piece["kind"] in ("wires", "vias")})
        with open(args.refused_out, "w") as out:
            out.write(f"refused markers of {args.gds} ({args.def_file}), {len(refusals)} in {len(results)} windows\n")
            out.write("".join(text + "\n" for text in refusals))
            out.write(f"\n{len(pairs)} distinct sets of shapes at the refused markers\n")
            for shapes, (marked, places_marked) in sorted(pairs.items(), key=lambda item: (sorted(item[1][0]), item[0])):
                out.write(f"{' '.join(sorted(marked))} in {' '.join(sorted(places_marked))}: {shapes}\n")
            out.write(f"\nrouted nets at them ({len(nets)}): "
                      f"{' '.join(f'{net} {count}' for net, count in sorted(nets.items())) or 'none'}\n")
    lines.extend(f"drc_standin: {error}" for error in errors)
    refused = collections.Counter(rule for _, _, rule, _, _ in refused_markers)
    if errors:
        verdict = f"FAIL, {len(errors)} errors"
    elif refused:
        verdict = (f"FAIL, {sum(refused.values())} markers outside the allowed rules and places: "
                   + ", ".join(f"{rule} {count}" for rule, count in sorted(refused.items())))
    elif len(results) != len(places):
        verdict = "FAIL, not every window ran"
    else:
        verdict = f"pass, {sum(total[kind] for kind in ('drawn', 'not drawn'))} markers in {len(results)} windows, " \
                  "all of allowed rules and places"
    lines.append(f"drc_standin: {verdict}")

    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if verdict.startswith("pass") else 1


if __name__ == "__main__":
    sys.exit(main())
