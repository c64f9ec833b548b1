#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

from scan_shift import CHAINS, Structure, family, net_of, pin_directions
from vt_mix import Netlist, NetlistError

SPARE_NAME = re.compile(r"(^|\.)spare_")
PASSING = ("BUF", "HB1", "HB2", "HB3", "HB4", "INV", "CKINVDC")


def placed_components(path):
    # placement status, lower left corner in um and orientation of every component of a DEF, by its
    # unescaped name
    placed = {}
    scale = None
    inside = False
    entry = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = float(words[3])
            elif words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                break
            elif inside:
                entry = line if words[0] == "-" else entry + line
                if entry.rstrip().endswith(";"):
                    fields = entry.split()
                    name = fields[1].replace("\\", "")
                    found = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\w+))?", entry)
                    if not found:
                        placed[name] = ("UNPLACED", None, None, None)
                    elif found.group(2) is None:
                        placed[name] = (found.group(1), None, None, None)
                    else:
                        placed[name] = (found.group(1), int(found.group(2)) / scale, int(found.group(3)) / scale,
                                        found.group(4))
                    entry = ""
    if not placed or scale is None:
        raise ValueError(f"{path} has no COMPONENTS section or no units")
    return placed


def pin_boxes(lef_paths):
    # size of every cell and the box around each pin's shapes, in um
    views = {}
    for path in lef_paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master, pin = words[1], None
                    views[master] = [None, {}]
                elif master and words[:1] == ["SIZE"] and len(words) >= 4 and pin is None:
                    views[master][0] = (float(words[1]), float(words[3]))
                elif master and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif master and pin and len(words) >= 2 and words[0] == "END" and words[1] == pin:
                    pin = None
                elif master and pin and words[:1] == ["RECT"] and len(words) >= 5:
                    x0, y0, x1, y1 = (float(value) for value in words[1:5])
                    box = views[master][1].get(pin)
                    views[master][1][pin] = (x0, y0, x1, y1) if box is None else \
                        (min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1))
    return views


def pin_centre(component, master, pin, views):
    # centre of a pin's box on the die, in um
    _, x, y, orient = component
    size, pins = views[master]
    if size is None or pin not in pins or x is None:
        raise ValueError(f"no place or no view of {master}/{pin}")
    width, height = size
    x0, y0, x1, y1 = pins[pin]
    px, py = (x0 + x1) / 2, (y0 + y1) / 2
    flips = {"N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py)}
    if orient not in flips:
        raise ValueError(f"orientation {orient} of a {master}")
    dx, dy = flips[orient]
    return x + dx, y + dy


def read_list(path):
    # the mix, the units with their groups and clock, the tie reach, one line for each spare and one
    # for each version bit
    mix, units, listed, versions, reach = None, [], [], [], None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.replace("\\", "").split()
            if not fields:
                continue
            try:
                if fields[0] == "mix" and len(fields) >= 3 and len(fields) % 2 == 1:
                    mix = {fields[k]: int(fields[k + 1]) for k in range(1, len(fields), 2)}
                    continue
                if fields[0] == "unit" and len(fields) == 4:
                    units.append((fields[1], int(fields[2]), fields[3]))
                    continue
                if fields[0] == "reach" and len(fields) == 2:
                    reach = float(fields[1])
                    continue
            except ValueError:
                pass
            if fields[0] == "version" and len(fields) == 4:
                versions.append(tuple(fields[1:]))
            elif len(fields) == 5 and fields[0] not in ("mix", "unit", "reach", "version"):
                listed.append(fields)
            else:
                raise ValueError(f"{path}:{number}: cannot read {line.strip()!r}")
    if not listed or mix is None or not units or not versions or reach is None:
        raise ValueError(f"{path} lacks spares, the mix, the units, the version bits or the tie reach")
    return mix, units, listed, versions, reach


def expected_counts(mix, units):
    # spares of each unit and kind that the list's groups give, and the number of clocks
    expected = collections.defaultdict(dict)
    for unit, groups, clock in units:
        for kind, count in mix.items():
            expected[unit][kind] = count * groups
        expected[unit]["reset"] = mix.get("flop", 0) * groups
        expected[unit]["tie"] = 2 * groups
        expected[unit]["clock_gate"] = 1
    clocks = {clock for _, _, clock in units}
    for kind in ("clock_gate", "tie", "reset_inverter"):
        expected["root"][kind] = len(clocks)
    return expected, len(clocks)


def main():
    parser = argparse.ArgumentParser(description="spare cells and version ties of a netlist against the placement's list")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--spares", required=True, help="list of spares written by placement")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and macros")
    parser.add_argument("--patch", help="metal-only patch whose spares are connected as it says, not tied")
    args = parser.parse_args()

    try:
        for path in [args.netlist, args.layout, args.spares] + args.lef:
            if not os.path.isfile(path):
                raise ValueError(f"{path} is missing")
        mix, units, listed, versions, reach = read_list(args.spares)
        patched = collections.defaultdict(dict)
        if args.patch:
            with open(args.patch) as handle:
                for number, line in enumerate(handle, 1):
                    fields = line.split()
                    if not fields or fields[0].startswith("#"):
                        continue
                    if len(fields) != 4:
                        raise ValueError(f"{args.patch}:{number}: cannot read {line.strip()!r}")
                    patched[fields[0]][fields[1]] = fields[3]
            if not patched:
                raise ValueError(f"{args.patch} moves no pin")
        netlist = Netlist(args.netlist)
        placed = placed_components(args.layout)
        directions = pin_directions(args.lef)
        views = pin_boxes(args.lef)
    except (OSError, ValueError, NetlistError) as error:
        print(f"spare_check: FAIL, {error}")
        return 1

    structure = Structure(netlist, directions)
    cells = {name: (master, pins) for master, name, pins in netlist.instances}
    loads = collections.Counter()
    for master, name, pins in netlist.instances:
        for pin, nets in pins.items():
            if directions.get(master, {}).get(pin) == "INPUT":
                for net in nets:
                    loads[net] += 1

    def source(net):
        # the port or cell that drives a net through buffers and inverters, and the inversions
        inversions = 0
        for _ in range(64):
            driver = structure.driver.get(net)
            if driver is None:
                return None, None, inversions
            kind, name, pins = driver
            if kind == "port":
                return "port", name, inversions
            if kind == "assign":
                net = name
                continue
            if family(kind) not in PASSING:
                return "cell", name, inversions
            inversions += family(kind).startswith(("INV", "CKINV"))
            net = net_of(pins, "A")
        return None, None, inversions

    def synchronized(net, clock, high):
        # back through flops on the clock to an input pin, with the inversions that make the net
        # high (1) or low (0) in reset
        inversions = 0
        clocks = []
        for _ in range(8):
            kind, name, passed = source(net)
            inversions += passed
            if kind == "port":
                return len(clocks) >= 2 and set(clocks) == {clock} and inversions % 2 == high
            if kind != "cell" or not family(cells[name][0]).startswith("DFF"):
                return False
            master, pins = cells[name]
            clocks.append(source(net_of(pins, "CLK"))[1])
            inversions += "QN" in pins
            net = net_of(pins, "D")
        return False

    def tied(net):
        kind, name, _ = source(net)
        return kind == "cell" and SPARE_NAME.search(name) and family(cells[name][0]) in ("TIELO", "TIEHI")

    # flops of whole chains only, since a broken chain is traced back from scan_out only to the break
    on_chains = set()
    for chain in range(CHAINS):
        flops, _, fault = structure.trace(chain)
        if fault is None:
            on_chains.update(flops)

    # each listed spare against the rules of its kind
    failures = []
    faulty_kinds = set()
    sound = collections.Counter()
    for name, master, unit, kind, clock in listed:
        before = len(failures)
        if name not in cells:
            failures.append(f"{name} is not in the netlist")
            faulty_kinds.add(kind)
            continue
        found, pins = cells[name]
        if found != master and (kind != "reset_inverter" or family(found) != family(master)):
            failures.append(f"{name} is a {found}, not a {master}")
        if placed.get(name, ("",))[0] not in ("PLACED", "FIXED"):
            failures.append(f"{name} is {placed.get(name, ('not a component',))[0]} in {args.layout}")
        if found not in directions:
            failures.append(f"{name}: no LEF view of {found}")
            faulty_kinds.add(kind)
            continue
        if kind == "flop" and name not in on_chains:
            failures.append(f"{name} is on no scan chain")
        for pin, direction in directions[found].items():
            net = net_of(pins, pin)
            if pin in patched.get(name, {}):
                if net != patched[name][pin]:
                    failures.append(f"{name}/{pin} is on {net}, the patch puts it on {patched[name][pin]}")
                continue
            if direction == "OUTPUT":
                if kind in ("tie", "reset_inverter") and (net is None or not loads[net]):
                    failures.append(f"{name}/{pin} drives nothing")
                if kind == "reset" and (net is None or loads[net] != 1):
                    failures.append(f"{name}/{pin} does not drive exactly one flop")
                if kind == "clock_gate" and net is not None and loads[net]:
                    failures.append(f"{name}/{pin} drives {loads[net]} pins")
                continue
            if direction != "INPUT":
                continue
            if net is None or net.startswith("const:"):
                failures.append(f"{name}/{pin} is {'floating' if net is None else 'on a constant'}")
                continue
            origin_kind, origin, _ = source(net)
            if pin == "CLK":
                if origin != clock:
                    failures.append(f"{name}/{pin} is on {net} from {origin}, not on {clock}")
            elif kind not in ("flop", "clock_gate", "reset", "reset_inverter"):
                if not tied(net):
                    failures.append(f"{name}/{pin} is on {net}, driven by {origin}, not by a spare tie cell")
            elif pin == "SE":
                if origin != "scan_en":
                    failures.append(f"{name}/{pin} is on {net} from {origin}, not on scan_en")
            elif kind == "flop" and pin == "D":
                if origin_kind != "cell" or not re.search(r"^spare_\w+_reset_\d+$", origin):
                    failures.append(f"{name}/{pin} is on {net} from {origin}, not from a spare reset gate")
            elif kind == "reset" and pin == "A":
                if not synchronized(net, clock, 0):
                    failures.append(f"{name}/{pin} is on {net}, not on the synchronized reset of {clock}, low in reset")
            elif kind == "reset_inverter":
                if not synchronized(net, clock, 1):
                    failures.append(f"{name}/{pin} is on {net}, not on the synchronized reset of {clock}, high in reset")
            elif kind != "flop" and not tied(net):
                failures.append(f"{name}/{pin} is on {net}, driven by {origin}, not by a spare tie cell")
        if len(failures) > before:
            faulty_kinds.add(kind)
        else:
            sound[unit, kind] += 1

    unlisted = sorted(set(name for name in cells if SPARE_NAME.search(name)) - {entry[0] for entry in listed})
    if unlisted:
        failures.append(f"{len(unlisted)} cells named spare_* are not in {args.spares}, the first {unlisted[0]}")

    # sound spares of each unit and kind against the groups of the list
    expected, clocks = expected_counts(mix, units)
    for unit, kinds in sorted(expected.items()):
        for kind, count in sorted(kinds.items()):
            if sound[unit, kind] != count:
                failures.append(f"{unit} has {sound[unit, kind]} sound {kind} spares, the list gives {count}")
                faulty_kinds.add(kind)

    # each version bit: the buffer reads one of its two ties, and both tie outputs lie within the
    # reach of the buffer's input; every buffer read from a tie cell other than a spare is on the list
    listed_buffers = set()
    distances = []
    for low, high, buffer in versions:
        listed_buffers.add(buffer)
        bit = [(low, "TIELO", "L"), (high, "TIEHI", "H"), (buffer, "BUF", "A")]
        wrong = [name for name, cell, _ in bit if name not in cells or family(cells[name][0]) != cell]
        if wrong:
            failures.append(f"version bit of {buffer}: {wrong[0]} is missing or of another cell")
            faulty_kinds.add("version")
            continue
        tie_nets = {net_of(cells[name][1], pin): name for name, _, pin in bit[:2]}
        if net_of(cells[buffer][1], "A") not in tie_nets:
            failures.append(f"{buffer}/A is on neither tie of its bit")
            faulty_kinds.add("version")
        try:
            input_x, input_y = pin_centre(placed.get(buffer, (None,) * 4), cells[buffer][0], "A", views)
            for name, _, pin in bit[:2]:
                x, y = pin_centre(placed.get(name, (None,) * 4), cells[name][0], pin, views)
                distance = abs(x - input_x) + abs(y - input_y)
                distances.append(distance)
                if distance > reach + 1e-6:
                    failures.append(f"{name}/{pin} is {distance:.2f} um from {buffer}/A, over {reach} um")
                    faulty_kinds.add("version")
        except ValueError as error:
            failures.append(f"version bit of {buffer}: {error}")
            faulty_kinds.add("version")
    for master, name, pins in netlist.instances:
        if family(master) == "BUF" and name not in listed_buffers:
            kind, origin, _ = structure.driver.get(net_of(pins, "A")) or (None, None, None)
            if kind and family(kind) in ("TIELO", "TIEHI") and not SPARE_NAME.search(origin):
                failures.append(f"{name} reads the tie cell {origin} and is not a version bit of the list")
                faulty_kinds.add("version")

    kinds = collections.Counter()
    for (unit, kind), count in sound.items():
        kinds[kind] += count
    summary = ", ".join(f"{count} {kind}" for kind, count in kinds.items())
    print(f"spare_check: {args.netlist}, {len(listed)} spare cells listed, {summary} sound")
    if distances:
        print(f"spare_check: {len(versions)} version bits, tie outputs {min(distances):.2f} to {max(distances):.2f} um "
              f"from their buffer's input")
    for failure in failures[:20]:
        print(f"spare_check: {failure}")
    if len(failures) > 20:
        print(f"spare_check: {len(failures) - 20} more")
    if failures:
        kinds_named = f", in the kinds {', '.join(sorted(faulty_kinds))}" if faulty_kinds else ""
        print(f"spare_check: FAIL, {len(failures)} faults{kinds_named}")
        return 1
    print(f"spare_check: pass (every listed spare present, placed and connected as its kind needs; the counts of "
          f"{len(units)} units and {clocks} clocks as listed; each version tie within {reach} um of its buffer)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
