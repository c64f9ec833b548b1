#!/usr/bin/env python3
import sys

import netlist_edit

# leaves one input of a spare gate floating, as a metal change that used a spare and forgot a pin would


def main():
    if len(sys.argv) != 4:
        netlist_edit.fail("usage: untie_spare.py NETLIST INSTANCE PIN")
    path, name, pin = sys.argv[1:]
    text = netlist_edit.read(path)
    match = netlist_edit.find(text, name)
    if not name.startswith("spare_"):
        netlist_edit.fail(f"{name} is not a spare cell")
    tie = netlist_edit.pins(match).get(pin)
    if not tie:
        netlist_edit.fail(f"{name}/{pin} is not connected")
    netlist_edit.write(path, netlist_edit.connect(text, match, pin, ""))
    print(f"untie_spare: {name}/{pin} taken off {tie}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
