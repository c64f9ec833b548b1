#!/usr/bin/env python3
import sys

import netlist_edit

# holds one clock gate open: its enable is tied high


def main():
    if len(sys.argv) != 3:
        netlist_edit.fail("usage: open_clock_gate.py NETLIST INSTANCE")
    path, name = sys.argv[1:]
    text = netlist_edit.read(path)
    match = netlist_edit.find(text, name)
    if not match.group("master").startswith("ICG"):
        netlist_edit.fail(f"{name} is a {match.group('master')}, not a clock gate")
    enable = netlist_edit.pins(match).get("ENA")
    if not enable or enable.startswith("1'b"):
        netlist_edit.fail(f"{name} has no enable net to cut ({enable})")
    netlist_edit.write(path, netlist_edit.connect(text, match, "ENA", "1'b1"))
    print(f"open_clock_gate: ENA of {name} moved from {enable} to 1'b1")
    return 0


if __name__ == "__main__":
    sys.exit(main())
