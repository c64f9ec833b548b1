#!/usr/bin/env python3
import argparse
import collections
import glob
import hashlib
import json
import os
import re
import sys

import klayout.db as db


# ASAP7 via layers V1 to V8, which the cells' layouts do not use
CUT_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85)


def window_boxes(drc_dir):
    boxes = {}
    for path in glob.glob(os.path.join(drc_dir, "window*.gds")):
        index = int(re.search(r"window(\d+)\.gds$", path).group(1))
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        if top is None:
            raise SystemExit(f"drc_windows: {path} has no top cell")
        # A window layout holds every shape and cell that touches the window and its halo, so
        # wires, straps and cells reach beyond it, and over a macro the cells fill only part of
        # it. The routed and grid vias are small and lie everywhere, over the macros too in the
        # grid's stacks, so their joint extent marks the window.
        window = None
        for layer in layout.layer_indexes():
            if layout.get_info(layer).layer not in CUT_LAYERS:
                continue
            region = db.Region(top.begin_shapes_rec(layer))
            if region.is_empty():
                continue
            box = region.bbox().to_dtype(layout.dbu)
            window = box if window is None else window + box
        if window is None:
            raise SystemExit(f"drc_windows: {path} has no via")
        boxes[index] = (window.left, window.bottom, window.right, window.top)
    return boxes


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def drawn_gds(run, report):
    named = [(path, value) for path, value in report.get("inputs", {}).items() if path.endswith(".gds")]
    if len(named) != 1:
        raise SystemExit(f"drc_windows: {run}: the report names {len(named)} GDS inputs")
    return named[0][1]


def changed_boxes(base_path, layout_path):
    # what differs between two streams of one block: placements in the top (cells and vias),
    # cells of one name whose shapes differ, and the top's own shapes layer by layer
    layouts = []
    for path in (base_path, layout_path):
        layout = db.Layout()
        layout.read(path)
        if len(layout.top_cells()) != 1:
            raise SystemExit(f"drc_windows: {path} has {len(layout.top_cells())} top cells")
        layouts.append(layout)
    boxes = []

    def placements(layout):
        found = collections.defaultdict(list)
        for instance in layout.top_cells()[0].each_inst():
            key = (instance.cell.name, str(instance.dcplx_trans), instance.na, instance.nb, str(instance.da), str(instance.db))
            found[key].append(instance.dbbox())
        return found

    placed = [placements(layout) for layout in layouts]
    for key in set(placed[0]) | set(placed[1]):
        old, new = placed[0].get(key, []), placed[1].get(key, [])
        if len(old) != len(new):
            boxes.extend(old + new)

    names = [{cell.name for cell in layout.each_cell()} for layout in layouts]
    tops = [layout.top_cells()[0].name for layout in layouts]
    for name in (names[0] & names[1]) - set(tops):
        contents = []
        for layout in layouts:
            cell = layout.cell(name)
            contents.append(sorted((str(layout.get_info(index)), str(shape))
                                   for index in layout.layer_indexes() for shape in cell.shapes(index).each()))
        if contents[0] != contents[1]:
            for layout, found in zip(layouts, placed):
                boxes.extend(box for key, extents in found.items() if key[0] == name for box in extents)

    keys = [{(layout.get_info(index).layer, layout.get_info(index).datatype): index for index in layout.layer_indexes()}
            for layout in layouts]
    for key in set(keys[0]) | set(keys[1]):
        regions = []
        for layout, layers in zip(layouts, keys):
            top = layout.top_cells()[0]
            regions.append(db.Region(top.shapes(layers[key])) if key in layers else db.Region())
        for polygon in (regions[0] ^ regions[1]).each():
            boxes.append(polygon.bbox().to_dtype(layouts[0].dbu))
    return boxes


def main():
    parser = argparse.ArgumentParser(description="windows and markers of sign-off drc runs, one per seed")
    parser.add_argument("runs", nargs="*", help="output folders of signoff run --only drc")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="die size in um, to place each window on the die's grid and list those never drawn")
    parser.add_argument("--grid", nargs=2, type=int, metavar=("COLUMNS", "ROWS"),
                        help="with --die, the windows across and up the die")
    parser.add_argument("--layout", help="the GDS to be judged; a draw of another GDS counts only in the windows "
                                         "where that GDS equals this one")
    parser.add_argument("--earlier", nargs="*", default=[], help="the GDS files that draws of other layouts drew")
    parser.add_argument("--halo", type=float, default=2.0, help="um beyond a window within which a change counts")
    parser.add_argument("--undrawn-out", metavar="FILE", help="with --die, the grid places never drawn, one a line")
    parser.add_argument("--drawn-out", metavar="FILE", help="with --die, each drawn grid place and the draws of it")
    parser.add_argument("--all-out", metavar="FILE", help="with --grid, every grid place, one a line")
    parser.add_argument("--check", action="append", default=[], metavar="NAME=PLACES",
                        help="with --grid, a named list of grid places column,row that must all lie on the grid")
    args = parser.parse_args()
    if (args.all_out or args.check) and not args.grid:
        raise SystemExit("drc_windows: --all-out and --check need --grid")

    # window lists of the flow against the grid
    for text in args.check:
        name, _, places = text.partition("=")
        for token in places.split():
            match = re.fullmatch(r"(\d+),(\d+)", token)
            if not match:
                raise SystemExit(f"drc_windows: {name}: {token} is not a grid place (column,row)")
            if not (int(match.group(1)) < args.grid[0] and int(match.group(2)) < args.grid[1]):
                raise SystemExit(f"drc_windows: {name}: {token} lies off the {args.grid[0]} x {args.grid[1]} grid")
        print(f"drc_windows: {name}: {len(places.split())} places, all on the {args.grid[0]} x {args.grid[1]} grid")
    if args.all_out:
        with open(args.all_out, "w") as out:
            out.write("".join(f"{c},{r}\n" for r in range(args.grid[1]) for c in range(args.grid[0])))
    if not args.runs and not args.undrawn_out and not args.drawn_out:
        return 0
    if (args.undrawn_out or args.drawn_out or args.layout) and not args.die:
        raise SystemExit("drc_windows: --undrawn-out, --drawn-out and --layout need --die")
    if bool(args.die) != bool(args.grid):
        raise SystemExit("drc_windows: --die and --grid go together")
    if args.earlier and not args.layout:
        raise SystemExit("drc_windows: --earlier needs --layout")
    for path in ([args.layout] if args.layout else []) + args.earlier:
        if not os.path.isfile(path):
            raise SystemExit(f"drc_windows: no GDS {path}")
    width = args.die[0] / args.grid[0] if args.die else None
    height = args.die[1] / args.grid[1] if args.die else None

    # the windows of each earlier layout in which it differs from the layout judged
    target = digest(args.layout) if args.layout else None
    changed = {}
    for path in args.earlier:
        key = digest(path)
        if key == target:
            changed[key] = (path, set())
            continue
        places = set()
        for box in changed_boxes(path, args.layout):
            for column in range(args.grid[0]):
                for row in range(args.grid[1]):
                    if (column * width - args.halo < box.right and box.left < (column + 1) * width + args.halo
                            and row * height - args.halo < box.top and box.bottom < (row + 1) * height + args.halo):
                        places.add((column, row))
        changed[key] = (path, places)
        print(f"drc_windows: {path} differs from {args.layout} in {len(places)} windows (column,row): "
              + " ".join(f"{c},{r}" for c, r in sorted(places)))

    drawn = {}
    failed = []
    for run in args.runs:
        if not os.path.isfile(os.path.join(run, "report.json")):
            raise SystemExit(f"drc_windows: {run} has no report.json; a draw that has not finished cannot count")
        report = json.load(open(os.path.join(run, "report.json")))
        check = report["checks"].get("drc")
        if check is None:
            raise SystemExit(f"drc_windows: {run} has no drc check")
        boxes = window_boxes(os.path.join(run, "drc"))
        if not boxes:
            raise SystemExit(f"drc_windows: {run} has no window layouts")
        notes = " ".join(check.get("notes", []))
        stock = re.search(r"(\d+) markers lie in (\d+) rules that stock blocks break", notes)
        ran = re.search(r"ran on (\d+) of the die's (\d+) windows", notes)
        if not stock or not ran:
            raise SystemExit(f"drc_windows: {run}: notes without window or marker counts: {notes}")
        judged = [item for item in check["items"] if item["name"] == "deck"]
        if len(judged) != 1:
            raise SystemExit(f"drc_windows: {run}: no deck item")
        print(f"drc_windows: {run}: {check['status']}, {ran.group(1)} of {ran.group(2)} windows, "
              f"deck {judged[0]['status']} ({judged[0]['text'].split(';')[0]}), "
              f"{stock.group(1)} stock markers in {stock.group(2)} rules, not judged")
        centres = sorted((round((box[0] + box[2]) / 2), round((box[1] + box[3]) / 2)) for box in boxes.values())
        print(f"drc_windows: {run}: window centres (um) " + " ".join(f"{x},{y}" for x, y in centres))
        if check["status"] != "pass" or judged[0]["status"] != "pass":
            failed.append(run)
        if args.die:
            # the windows divide the die evenly; each is found by the centre of its smallest layer extent
            cells = set()
            for box in boxes.values():
                column = int((box[0] + box[2]) / 2 // width)
                row = int((box[1] + box[3]) / 2 // height)
                if not (0 <= column < args.grid[0] and 0 <= row < args.grid[1]):
                    raise SystemExit(f"drc_windows: {run}: a window centre lies off the die")
                if (box[0] < column * width - args.halo or box[2] > (column + 1) * width + args.halo
                        or box[1] < row * height - args.halo or box[3] > (row + 1) * height + args.halo):
                    raise SystemExit(f"drc_windows: {run}: the window at {box} does not fit grid place {column},{row} "
                                     f"and its halo")
                cells.add((column, row))
            if len(cells) != len(boxes):
                raise SystemExit(f"drc_windows: {run}: {len(boxes)} windows fall on {len(cells)} grid places")
            print(f"drc_windows: {run}: windows (column,row) " + " ".join(f"{c},{r}" for c, r in sorted(cells)))
            if args.layout:
                key = drawn_gds(run, report)
                if key == target:
                    stale = set()
                elif key in changed:
                    stale = changed[key][1] & cells
                    print(f"drc_windows: {run} drew {changed[key][0]}; its windows "
                          + (" ".join(f"{c},{r}" for c, r in sorted(stale)) or "none")
                          + " changed since and do not count")
                else:
                    raise SystemExit(f"drc_windows: {run} drew a GDS that is neither {args.layout} nor one of --earlier")
                cells -= stale
            for cell in cells:
                drawn.setdefault(cell, []).append(run)
    if args.die:
        total = args.grid[0] * args.grid[1]
        never = [(c, r) for r in range(args.grid[1]) for c in range(args.grid[0]) if (c, r) not in drawn]
        print(f"drc_windows: {len(args.runs)} draws, {len(drawn)} of {total} windows drawn at least once"
              + (f" on {args.layout}, " if args.layout else ", ") + f"{len(failed)} draws with judged markers")
        if never:
            print(f"drc_windows: {'never drawn' if not args.layout else 'not drawn on ' + args.layout} "
                  "(column,row; column 0 west, row 0 south): " + " ".join(f"{c},{r}" for c, r in never))
        if args.undrawn_out:
            with open(args.undrawn_out, "w") as out:
                out.write("".join(f"{c},{r}\n" for c, r in never))
        if args.drawn_out:
            with open(args.drawn_out, "w") as out:
                out.write("".join(f"{c},{r} {' '.join(drawn[(c, r)])}\n" for c, r in sorted(drawn)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
