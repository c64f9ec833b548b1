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


def read_list(path):
    # the mix, the units with their groups and clock, and one line for each spare
    mix, units, listed = None, [], []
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
            except ValueError:
                pass
            if len(fields) == 5 and fields[0] not in ("mix", "unit"):
                listed.append(fields)
            else:
                raise ValueError(f"{path}:{number}: cannot read {line.strip()!r}")
    if not listed or mix is None or not units:
        raise ValueError(f"{path} lacks spares, the mix or the units")
    return mix, units, listed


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
    parser = argparse.ArgumentParser(description="spare cells of a netlist against the placement's list")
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
        mix, units, listed = read_list(args.spares)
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
        if status.get(name) not in ("PLACED", "FIXED"):
            failures.append(f"{name} is {status.get(name, 'not a component')} in {args.layout}")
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

    kinds = collections.Counter()
    for (unit, kind), count in sound.items():
        kinds[kind] += count
    summary = ", ".join(f"{count} {kind}" for kind, count in kinds.items())
    print(f"spare_check: {args.netlist}, {len(listed)} spare cells listed, {summary} sound")
    for failure in failures[:20]:
        print(f"spare_check: {failure}")
    if len(failures) > 20:
        print(f"spare_check: {len(failures) - 20} more")
    if failures:
        kinds_named = f", in the kinds {', '.join(sorted(faulty_kinds))}" if faulty_kinds else ""
        print(f"spare_check: FAIL, {len(failures)} faults{kinds_named}")
        return 1
    print(f"spare_check: pass (every listed spare present, placed and connected as its kind needs; the counts of "
          f"{len(units)} units and {clocks} clocks as listed)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
