#!/usr/bin/env python3
import os
import re
import sys

# moves one pin of a DEF to another edge of the die, keeping its shape and its place along the edge
EDGES = ("west", "east", "north", "south")


def fail(text):
    print(f"move_pin: {text}")
    sys.exit(1)


def main():
    if len(sys.argv) != 4 or sys.argv[3] not in EDGES:
        fail("usage: move_pin.py DEF PIN west|east|north|south")
    path, pin, edge = sys.argv[1:]
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()

    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.MULTILINE)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.MULTILINE | re.DOTALL)
    if not die or not section:
        fail(f"{path} has no DIEAREA or no PINS section")
    left, bottom, right, top = (int(value) for value in die.groups())
    entries = [entry for entry in re.finditer(r"^ *- (\S+) .*?;", section.group(1), re.MULTILINE | re.DOTALL)
               if entry.group(1) == pin]
    if len(entries) != 1:
        fail(f"{len(entries)} pins named {pin} in {path}")
    entry = entries[0]
    shapes = re.findall(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry.group())
    place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry.group())
    if len(shapes) != 1 or not place or place.group(4) != "N":
        fail(f"{pin} needs one shape and orientation N: {len(shapes)} shapes, {place.group() if place else 'not placed'}")

    x1, y1, x2, y2 = (int(value) for value in shapes[0])
    x, y = int(place.group(2)), int(place.group(3))
    new_x, new_y = {"west": (left - x1, y), "east": (right - x2, y),
                    "north": (x, top - y2), "south": (x, bottom - y1)}[edge]
    if (new_x, new_y) == (x, y):
        fail(f"{pin} is on the {edge} edge already")
    moved = entry.group()[:place.start(2)] + f"{new_x} {new_y}" + entry.group()[place.end(3):]
    start = section.start(1) + entry.start()
    text = text[:start] + moved + text[start + len(entry.group()):]
    with open(path + ".fault", "w") as handle:
        handle.write(text)
    os.replace(path + ".fault", path)
    print(f"move_pin: {pin} moved from ( {x} {y} ) to ( {new_x} {new_y} ) on the {edge} edge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
