#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

from scan_shift import family, net_of, pin_directions
from vt_mix import Netlist, NetlistError

SPARE_PREFIX = "spare_"
CLOCK_PASSING = ("BUF", "INV", "CKINVDC")


def placed_components(path):
    # placement status of every component of a DEF, by its unescaped name
    status = {}
    inside = False
    entry = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                break
            elif inside:
                entry = line if words[0] == "-" else entry + line
                if entry.rstrip().endswith(";"):
                    fields = entry.split()
                    name = fields[1].replace("\\", "")
                    found = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)", entry)
                    status[name] = found.group(1) if found else "UNPLACED"
                    entry = ""
    if not status:
        raise ValueError(f"{path} has no COMPONENTS section")
    return status


def main():
    parser = argparse.ArgumentParser(description="spare cells of a netlist: present, placed, inputs tied")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--spares", required=True, help="list of spares written by placement")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the cells and macros, for pin directions")
    parser.add_argument("--patch", help="metal-only patch whose spares are connected as it says, not tied")
    args = parser.parse_args()

    try:
        for path in [args.netlist, args.layout, args.spares] + args.lef:
            if not os.path.isfile(path):
                raise ValueError(f"{path} is missing")
        listed = []
        with open(args.spares) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if len(fields) != 5:
                    raise ValueError(f"{args.spares}:{number}: cannot read {line.strip()!r}")
                listed.append(fields)
        if not listed:
            raise ValueError(f"{args.spares} lists no spares")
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
        status = placed_components(args.layout)
        directions = pin_directions(args.lef)
    except (OSError, ValueError, NetlistError) as error:
        print(f"spare_check: FAIL, {error}")
        return 1

    cells = {name: (master, pins) for master, name, pins in netlist.instances}
    driver = {}
    loads = collections.Counter()
    for master, name, pins in netlist.instances:
        for pin, nets in pins.items():
            direction = directions.get(master, {}).get(pin)
            for net in nets:
                if direction == "OUTPUT":
                    driver[net] = name
                elif direction == "INPUT":
                    loads[net] += 1

    def clock_gate(net):
        # the clock gate in front of a clock net, through the tree's buffers and inverters
        for _ in range(32):
            name = driver.get(net)
            if name is None:
                return None
            master, pins = cells[name]
            if family(master) == "ICG":
                return name
            if family(master) not in CLOCK_PASSING:
                return None
            net = net_of(pins, "A")
        return None

    failures = []
    kinds = collections.Counter()
    for name, master, unit, kind, gate in listed:
        if name not in cells:
            failures.append(f"{name} is not in the netlist")
            continue
        found, pins = cells[name]
        if found != master:
            failures.append(f"{name} is a {found}, not a {master}")
        if status.get(name) not in ("PLACED", "FIXED"):
            failures.append(f"{name} is {status.get(name, 'not a component')} in {args.layout}")
        if master not in directions:
            failures.append(f"{name}: no LEF view of {master}")
            continue
        for pin, direction in directions[master].items():
            net = net_of(pins, pin)
            if pin in patched.get(name, {}):
                if net != patched[name][pin]:
                    failures.append(f"{name}/{pin} is on {net}, the patch puts it on {patched[name][pin]}")
                continue
            if direction == "OUTPUT" and kind == "tie" and (net is None or not loads[net]):
                failures.append(f"{name}/{pin} drives nothing")
            if direction != "INPUT":
                continue
            if net is None or net.startswith("const:"):
                failures.append(f"{name}/{pin} is {'floating' if net is None else 'on a constant'}")
            elif pin == "CLK":
                if clock_gate(net) != gate:
                    failures.append(f"{name}/{pin} is on {net}, not behind {gate}")
            else:
                source = driver.get(net)
                tied = source is not None and source.startswith(SPARE_PREFIX) \
                    and family(cells[source][0]) in ("TIELO", "TIEHI")
                if not tied:
                    failures.append(f"{name}/{pin} is on {net}, driven by {source}, not by a spare tie cell")
        kinds[kind + (" used" if name in patched else "")] += 1

    unlisted = sorted(set(name for name in cells if name.startswith(SPARE_PREFIX)) - {entry[0] for entry in listed})
    if unlisted:
        failures.append(f"{len(unlisted)} cells named {SPARE_PREFIX}* are not in {args.spares}, the first {unlisted[0]}")

    summary = ", ".join(f"{count} {kind}" for kind, count in kinds.items())
    print(f"spare_check: {args.netlist}, {len(listed)} spare cells listed ({summary})")
    for failure in failures[:20]:
        print(f"spare_check: {failure}")
    if len(failures) > 20:
        print(f"spare_check: {len(failures) - 20} more")
    print(f"spare_check: {'FAIL' if failures else 'pass'} (every listed spare present, placed and with its inputs tied)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
