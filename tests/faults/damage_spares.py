#!/usr/bin/env python3
import sys

import netlist_edit

# one spare of each kind in a unit connected as a careless metal change or a flow fault would leave it:
# a gate input floating, a flop on the unit's gated clock, a reset gate off the reset and a clock
# gate's test enable off scan_en


def first_of(listed, unit, kind):
    names = [name for name, _, owner, listed_kind, _ in listed if owner == unit and listed_kind == kind]
    if not names:
        netlist_edit.fail(f"the list has no {kind} spare in {unit}")
    return names[0]


def main():
    if len(sys.argv) != 4:
        netlist_edit.fail("usage: damage_spares.py NETLIST SPARE_LIST UNIT")
    path, list_path, unit = sys.argv[1:]
    text = netlist_edit.read(path)
    listed = [line.split() for line in netlist_edit.read(list_path).splitlines()]
    listed = [fields for fields in listed if len(fields) == 5 and fields[0] not in ("rule", "unit")]

    # a register of the unit behind its clock gate
    gated = None
    for master, name, match in netlist_edit.instances(text):
        if master.startswith("SDFH") and name.startswith(unit + ".") and ".spare_" not in name:
            gated = netlist_edit.pins(match).get("CLK")
            break
    if not gated:
        netlist_edit.fail(f"no scan flop of {unit} with a clock")

    nand = first_of(listed, unit, "nand")
    flop = first_of(listed, unit, "flop")
    reset = first_of(listed, unit, "reset")
    clock_gate = first_of(listed, unit, "clock_gate")
    reset_tie = netlist_edit.pins(netlist_edit.find(text, reset)).get("B")
    gate_tie = netlist_edit.pins(netlist_edit.find(text, clock_gate)).get("ENA")
    moves = [(nand, "A", ""), (flop, "CLK", gated), (reset, "A", reset_tie), (clock_gate, "SE", gate_tie)]
    for name, pin, net in moves:
        match = netlist_edit.find(text, name)
        old = netlist_edit.pins(match).get(pin)
        if not old:
            netlist_edit.fail(f"{name}/{pin} is not connected")
        text = netlist_edit.connect(text, match, pin, net)
        print(f"damage_spares: {name}/{pin} moved from {old} to {net or 'nothing'}")
    netlist_edit.write(path, text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
