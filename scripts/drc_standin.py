#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

import klayout.db as db
import klayout.rdb as rdb

FINISHED = "drc_standin: deck finished"


def fail(message):
    raise SystemExit(f"drc_standin: {message}")


def read_places(path, grid):
    places = []
    for number, line in enumerate(open(path), 1):
        for token in line.split():
            match = re.fullmatch(r"(\d+),(\d+)", token)
            if not match:
                fail(f"{path}:{number}: not a grid place (column,row): {token}")
            place = (int(match.group(1)), int(match.group(2)))
            if not (place[0] < grid[0] and place[1] < grid[1]):
                fail(f"{path}:{number}: {token} lies off the {grid[0]} x {grid[1]} grid")
            if place in places:
                fail(f"{path}:{number}: {token} listed twice")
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
    # pin's metal, so that the wires and supply vias that land on a pin meet its metal.
    technology = db.Technology()
    technology.load(technology_file)
    filled = {}
    for lef in lefs:
        macros = db.Layout()
        macros.read(lef, technology.load_layout_options)
        for macro in macros.each_cell():
            cell = layout.cell(macro.name)
            if cell is None or not cell.is_empty():
                continue
            shapes = 0
            for index in macros.layer_indexes():
                info = macros.get_info(index)
                if not info.name.endswith(".PIN"):
                    continue
                target = layout.layer(info.layer, 0)
                for shape in macro.shapes(index).each():
                    cell.shapes(target).insert(shape.dpolygon)
                    shapes += 1
            if shapes == 0:
                fail(f"{lef}: macro {macro.name} has no pin shapes")
            filled[macro.name] = macro.dbbox()
    return filled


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
    filled = fill_black_boxes(layout, technology_file, lefs) if lefs else {}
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
        options.clear_cells()
        options.add_cell(clip)
        path = os.path.join(work, f"window_{place[0]}_{place[1]}.gds")
        layout.write(path, options)
        layout.prune_cell(clip, -1)
        paths[place] = path
    return paths, filled, empty, macros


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
    counts = collections.Counter()
    on_macros = collections.Counter()
    halo = 0
    for category in rules:
        rule = rule_name(category)
        if not rule:
            raise ValueError(f"{report}: a rule of the deck without a name")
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
            elif any(macro.contains(centre) for macro in macros):
                on_macros[rule] += 1
            else:
                counts[rule] += 1
    return len(rules), counts, on_macros, halo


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
        rules, counts, on_macros, halo = read_markers(report, box, macros)
    except (ValueError, RuntimeError) as error:
        return place, None, str(error)
    return place, {"seconds": seconds, "rules": rules, "counts": counts, "macros": on_macros, "halo": halo}, None


def signoff_stock(draws):
    # markers of one place counted once however many draws ran on it
    distinct = collections.defaultdict(set)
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
            distinct[fields[0]].add(place)
        if sum(counts.values()) != figure:
            fail(f"{run}: {sum(counts.values())} stock markers in {violations}, {figure} in the report")
        summed.update(counts)
    return summed, {rule: len(places) for rule, places in distinct.items()}, window_runs


def main():
    parser = argparse.ArgumentParser(description="the flow's DRC deck on chosen windows of the die's grid")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", nargs=2, type=int, default=(18, 11), metavar=("COLUMNS", "ROWS"))
    parser.add_argument("--windows", required=True, help="grid places column,row, as drc_windows.py --undrawn-out writes them")
    parser.add_argument("--deck", required=True, help="the flow's KLayout deck")
    parser.add_argument("--work", required=True, help="folder for the window layouts, logs and reports")
    parser.add_argument("--halo", type=float, default=2.0, help="um cut beyond each window edge")
    parser.add_argument("--jobs", type=int, default=4, help="windows at once")
    parser.add_argument("--threads", type=int, default=1, help="threads of each deck run")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one window")
    parser.add_argument("--macro-lef", nargs="*", default=[], help="LEF of the macros that the layout holds as empty cells")
    parser.add_argument("--tech", help="the platform's KLayout technology, whose LEF layer map reads the macro LEFs")
    parser.add_argument("--draws", nargs="*", default=[], help="output folders of signoff run --only drc")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    for path, what in ((args.gds, "layout"), (args.deck, "deck"), (args.windows, "window list")):
        if not os.path.isfile(path):
            fail(f"no {what} {path}")
    if args.macro_lef and not args.tech:
        fail("--macro-lef needs --tech")
    for path in args.macro_lef + ([args.tech] if args.tech else []):
        if not os.path.isfile(path):
            fail(f"no {path}")
    for run in args.draws:
        for name in ("report.json", os.path.join("drc", "violations.txt")):
            if not os.path.isfile(os.path.join(run, name)):
                fail(f"draw {run} has no {name}")
    places = read_places(args.windows, args.grid)
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    deck = prepare_deck(args.deck, args.work, args.threads)

    # windows
    results = {}
    errors = []
    filled, empty = {}, []
    if places:
        paths, filled, empty, macros = cut_windows(args.gds, args.die, args.grid, args.halo, places, args.work, args.tech,
                                           args.macro_lef)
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

    # report
    lines = [f"drc_standin: {args.gds}, die {args.die[0]} x {args.die[1]} um, grid {args.grid[0]} x {args.grid[1]}, "
             f"halo {args.halo} um, deck {args.deck} flat on {args.threads} thread(s) a window",
             f"drc_standin: macros drawn as their LEF pins: {', '.join(sorted(filled)) or 'none'}; "
             f"cells left without layout: {', '.join(empty) or 'none'}",
             f"drc_standin: {len(places)} windows listed, {len(results)} ran, {len(errors)} failed"]
    if places:
        lines += ["", f"{'window':8} {'box (um)':32} {'seconds':>8} {'markers':>8}  by rule, then on macros"]
    total = collections.Counter()
    on_macros = collections.Counter()
    for place in places:
        if place not in results:
            continue
        result = results[place]
        total.update(result["counts"])
        on_macros.update(result["macros"])
        box = window_box(place, args.die, args.grid)
        rules = " ".join(f"{rule} {count}" for rule, count in sorted(result["counts"].items()))
        if result["macros"]:
            rules += "; on macros " + " ".join(f"{rule} {count}" for rule, count in sorted(result["macros"].items()))
        markers = sum(result["counts"].values()) + sum(result["macros"].values())
        lines.append(f"{place[0]},{place[1]:<6} {'%.3f %.3f %.3f %.3f' % box:32} {result['seconds']:8.1f} "
                     f"{markers:8}  {rules}")
    if results:
        seconds = [result["seconds"] for result in results.values()]
        lines.append(f"drc_standin: {min(seconds):.1f} to {max(seconds):.1f} s a window, {sum(seconds):.0f} s in all; "
                     f"{sum(result['halo'] for result in results.values())} markers in the halos left to their windows")

    summed, distinct, window_runs = signoff_stock(args.draws) if args.draws else ({}, {}, 0)
    windows = max(len(results), 1)
    header = f"{'rule':22} {'stand-in':>9} {'a window':>9} {'on macros':>10}"
    if args.draws:
        header += f" {'stock, sign-off':>16} {'a window run':>13} {'distinct':>9}"
    lines += ["", header]
    for rule in sorted(set(total) | set(on_macros) | set(summed)) + ["all"]:
        mine = sum(total.values()) if rule == "all" else total[rule]
        macro = sum(on_macros.values()) if rule == "all" else on_macros[rule]
        line = f"{rule:22} {mine:9} {mine / windows:9.1f} {macro:10}"
        if args.draws:
            stock = sum(summed.values()) if rule == "all" else summed[rule]
            seen = sum(distinct.values()) if rule == "all" else distinct.get(rule, 0)
            line += f" {stock:16} {stock / window_runs:13.1f} {seen:9}"
        lines.append(line)
    lines.append(f"drc_standin: stand-in over {len(results)} windows; "
                 + (f"sign-off's stock markers over {len(args.draws)} draws, {window_runs} window runs"
                    if args.draws else "no sign-off draws given"))
    lines.extend(f"drc_standin: {error}" for error in errors)

    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
