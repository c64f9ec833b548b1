#!/usr/bin/env python3
import os
import re
import sys

# moves one placed component of a DEF along its row by a distance in um, keeping it inside the die


def fail(text):
    print(f"move_cell: {text}")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: move_cell.py DEF CELL DISTANCE_UM")
    path, cell, distance = sys.argv[1:]
    try:
        distance = float(distance)
    except ValueError:
        fail(f"{distance} is not a distance")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        text = handle.read()

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.MULTILINE)
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not units or not die or not section:
        fail(f"{path} has no UNITS, DIEAREA or COMPONENTS section")
    entries = [entry for entry in re.finditer(r"^ *- (\S+) .*?;", section.group(1), re.MULTILINE | re.DOTALL)
               if entry.group(1).replace("\\", "") == cell]
    if len(entries) != 1:
        fail(f"{len(entries)} components named {cell} in {path}")
    entry = entries[0]
    place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry.group())
    if not place:
        fail(f"{cell} is not placed")

    x, y = int(place.group(2)), int(place.group(3))
    new_x = x + round(distance * int(units.group(1)))
    if not int(die.group(1)) <= new_x <= int(die.group(3)):
        fail(f"{cell} would leave the die")
    moved = entry.group()[:place.start(2)] + f"{new_x} {y}" + entry.group()[place.end(3):]
    start = section.start(1) + entry.start()
    text = text[:start] + moved + text[start + len(entry.group()):]
    with open(path + ".fault", "w") as handle:
        handle.write(text)
    os.replace(path + ".fault", path)
    print(f"move_cell: {cell} moved from ( {x} {y} ) to ( {new_x} {y} )")
    return 0


if __name__ == "__main__":
    sys.exit(main())
