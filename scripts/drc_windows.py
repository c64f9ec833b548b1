#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import sys

import klayout.db as db


def window_boxes(drc_dir):
    boxes = {}
    for path in glob.glob(os.path.join(drc_dir, "window*.gds")):
        index = int(re.search(r"window(\d+)\.gds$", path).group(1))
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        if top is None:
            raise SystemExit(f"drc_windows: {path} has no top cell")
        # each layer is cut to the window and a halo of its own, so the smallest layer extent of a
        # window's size marks it
        window = None
        for layer in layout.layer_indexes():
            region = db.Region(top.begin_shapes_rec(layer))
            if region.is_empty():
                continue
            box = region.bbox().to_dtype(layout.dbu)
            if box.width() < 5 or box.height() < 5:
                continue
            if window is None or box.area() < window.area():
                window = box
        if window is None:
            raise SystemExit(f"drc_windows: {path} has no layer of a window's size")
        boxes[index] = (window.left, window.bottom, window.right, window.top)
    return boxes


def main():
    parser = argparse.ArgumentParser(description="windows and markers of sign-off drc runs, one per seed")
    parser.add_argument("runs", nargs="+", help="output folders of signoff run --only drc")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"),
                        help="die size in um, to place each window on the die's grid and list those never drawn")
    parser.add_argument("--grid", nargs=2, type=int, metavar=("COLUMNS", "ROWS"), default=(18, 11))
    parser.add_argument("--undrawn-out", metavar="FILE", help="with --die, the grid places never drawn, one a line")
    args = parser.parse_args()
    if args.undrawn_out and not args.die:
        raise SystemExit("drc_windows: --undrawn-out needs --die")

    drawn = {}
    failed = []
    for run in args.runs:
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
            width = args.die[0] / args.grid[0]
            height = args.die[1] / args.grid[1]
            cells = set()
            for box in boxes.values():
                column = int((box[0] + box[2]) / 2 // width)
                row = int((box[1] + box[3]) / 2 // height)
                if not (0 <= column < args.grid[0] and 0 <= row < args.grid[1]):
                    raise SystemExit(f"drc_windows: {run}: a window centre lies off the die")
                cells.add((column, row))
            if len(cells) != len(boxes):
                raise SystemExit(f"drc_windows: {run}: {len(boxes)} windows fall on {len(cells)} grid places")
            for cell in cells:
                drawn.setdefault(cell, []).append(run)
            print(f"drc_windows: {run}: windows (column,row) " + " ".join(f"{c},{r}" for c, r in sorted(cells)))
    if args.die:
        total = args.grid[0] * args.grid[1]
        never = [(c, r) for r in range(args.grid[1]) for c in range(args.grid[0]) if (c, r) not in drawn]
        print(f"drc_windows: {len(args.runs)} draws, {len(drawn)} of {total} windows drawn at least once, "
              f"{len(failed)} draws with judged markers")
        if never:
            print("drc_windows: never drawn (column,row; column 0 west, row 0 south): "
                  + " ".join(f"{c},{r}" for c, r in never))
        if args.undrawn_out:
            with open(args.undrawn_out, "w") as out:
                out.write("".join(f"{c},{r}\n" for c, r in never))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
