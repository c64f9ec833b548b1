#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import time

import klayout.db as db
import klayout.rdb as rdb

FINISHED = "grid_alone: deck finished"


def fail(message):
    raise SystemExit(f"grid_alone: {message}")


def grid_def(path, out):
    # the DEF's header, die, vias and special nets alone, so that no cell, pin or signal wire is drawn
    kept = []
    section = None
    found = set()
    try:
        handle = open(path)
    except OSError as error:
        fail(str(error))
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section:
                kept.append(line)
                if words[0] == "END" and words[1:2] == [section]:
                    section = None
            elif words[0] in ("VIAS", "SPECIALNETS"):
                section = words[0]
                found.add(section)
                kept.append(line)
            elif words[0] in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA"):
                kept.append(line)
                found.add(words[0])
    for needed in ("DESIGN", "UNITS", "DIEAREA", "SPECIALNETS"):
        if needed not in found:
            fail(f"{path}: no {needed}")
    if section:
        fail(f"{path}: {section} has no END")
    with open(out, "w") as handle:
        handle.writelines(kept)
        handle.write("END DESIGN\n")


def grid_layout(def_file, technology_file, lefs, keep, out):
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_routing = False
    config.produce_special_routing = True
    config.produce_via_geometry = True
    for switch in ("produce_labels", "produce_pins", "produce_cell_outlines", "produce_placement_blockages",
                   "produce_regions", "produce_blockages", "produce_obstructions"):
        setattr(config, switch, False)
    options.lefdef_config = config
    layout = db.Layout()
    try:
        layout.read(def_file, options)
    except RuntimeError as error:
        fail(f"{def_file}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{def_file}: {len(tops)} top cells")
    top = tops[0]
    top.flatten(True)

    counts = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if keep and f"{info.layer}/{info.datatype}" not in keep:
            top.shapes(index).clear()
            continue
        shapes = top.shapes(index).size()
        if shapes:
            counts[f"{info.layer}/{info.datatype}"] = shapes
    if not counts.get("80/0") or not counts.get("90/0"):
        fail(f"{def_file}: the special nets draw no M8 or no M9")

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(out, options)
    extent = top.dbbox()
    return counts, (extent.left, extent.bottom, extent.right, extent.top)


def prepare_deck(deck, out, threads):
    text = open(deck).read()
    if deck.endswith(".lydrc"):
        match = re.search(r"<text>(.*)</text>", text, re.S)
        if not match:
            fail(f"{deck} holds no deck text")
        text = match.group(1).replace("&lt;", "<").replace("&gt;", ">").replace("&quot;", '"').replace("&amp;", "&")

    # Flat over the whole die, as the stand-in runs its clips. In deep mode a marker of a repeated via
    # would be reported once for the via, not at each placement.
    settings = {r"deep": "flat", r"tiles\(.*\)": "", r"tile_borders\(.*\)": "", r"threads\(\d+\)": f"threads({threads})"}
    lines = text.split("\n")
    for pattern, replacement in settings.items():
        found = [index for index, line in enumerate(lines) if re.fullmatch(pattern, line.strip())]
        if len(found) != 1:
            fail(f"{deck}: expected one line '{pattern}', found {len(found)}; the deck has changed")
        lines[found[0]] = replacement
    lines.append(f'puts "{FINISHED}"')
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def rule_name(category):
    # as in the stand-in: one output names its rule in the text alone, one runs name and text together
    name = category.name().strip()
    if name and " " not in name:
        return name
    rule = (category.description or name).split(" : ")[0].strip()
    half = len(rule) // 2
    if rule and rule[:half] == rule[half:]:
        rule = rule[:half]
    return rule


def marker_box(value):
    for kind in ("polygon", "edge_pair", "box", "edge", "path"):
        if getattr(value, f"is_{kind}")():
            return getattr(value, kind)().bbox()
    return None


def read_markers(report):
    database = rdb.ReportDatabase("")
    database.load(report)
    pending = list(database.each_category())
    rules = {}
    markers = []
    while pending:
        category = pending.pop()
        subs = list(category.each_sub_category())
        if subs:
            pending.extend(subs)
            continue
        rule = rule_name(category)
        rules.setdefault(rule, 0)
        for item in database.each_item_per_category(category.rdb_id()):
            boxes = [marker_box(value) for value in item.each_value()]
            if not boxes or any(box is None for box in boxes):
                fail(f"{report}: a marker of {rule} has no shape")
            extent = boxes[0]
            for other in boxes[1:]:
                extent = extent + other
            rules[rule] += 1
            markers.append((rule, extent.left, extent.bottom, extent.right, extent.top))
    if not rules:
        fail(f"{report} has no rules")
    return rules, markers


def main():
    parser = argparse.ArgumentParser(description="the flow's DRC deck, flat over the whole die, on the power grid's own "
                                     "shapes: the DEF's special wires and the vias that the special nets place")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("work", metavar="OUT", help="folder for the grid's layout, the deck's report and the counts")
    parser.add_argument("--deck", required=True, help="the flow's KLayout deck")
    parser.add_argument("--tech", required=True, help="the platform's KLayout technology, with its LEF/DEF layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="the technology LEF, for the vias of the platform")
    parser.add_argument("--layers", nargs="*", default=[], metavar="NUMBER/DATATYPE",
                        help="only these GDS layers of the grid; all when not given")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the deck")
    args = parser.parse_args()

    # the deck resolves a relative report path from the layout's folder
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    trimmed = os.path.join(args.work, "grid.def")
    gds = os.path.join(args.work, "grid.gds")
    deck = os.path.join(args.work, "deck.drc")
    report = os.path.join(args.work, "grid.lyrdb")
    log = os.path.join(args.work, "deck.log")
    for stale in (gds, report, log):
        if os.path.exists(stale):
            os.remove(stale)

    grid_def(args.def_file, trimmed)
    counts, extent = grid_layout(trimmed, args.tech, args.lef, set(args.layers), gds)
    print("grid_alone: %s, shapes by layer %s, extent (%.3f, %.3f; %.3f, %.3f) um" % (
        gds, ", ".join(f"{layer} {number}" for layer, number in sorted(counts.items(), key=lambda item:
                                                                      [int(part) for part in item[0].split("/")])),
        *extent))

    prepare_deck(args.deck, deck, args.threads)
    command = ["klayout", "-b", "-r", deck, "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"]
    start = time.monotonic()
    try:
        with open(log, "w") as out:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"the deck ran past {args.timeout} s; see {log}")
    seconds = time.monotonic() - start
    if status != 0:
        fail(f"the deck exited with {status}; see {log}")
    if FINISHED not in open(log).read() or not os.path.exists(report):
        fail(f"the deck did not finish; see {log}")

    rules, markers = read_markers(report)
    with open(os.path.join(args.work, "markers.txt"), "w") as out:
        for marker in sorted(markers):
            out.write("%s %.4f %.4f %.4f %.4f\n" % marker)
    marked = {rule: number for rule, number in rules.items() if number}
    with open(os.path.join(args.work, "counts.txt"), "w") as out:
        for rule in sorted(marked):
            out.write(f"{rule} {marked[rule]}\n")
    print(f"grid_alone: deck {seconds:.0f} s, {len(rules)} rules, {len(markers)} markers of {len(marked)} rules")
    for rule in sorted(marked):
        print(f"grid_alone: {rule} {marked[rule]}")


if __name__ == "__main__":
    main()
