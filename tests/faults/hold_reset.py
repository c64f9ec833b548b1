#!/usr/bin/env python3
import sys

import netlist_edit

# takes one flop out of reset: its D is tied back to its own output, so an unknown start
# state stays unknown


def main():
    if len(sys.argv) != 3:
        netlist_edit.fail("usage: hold_reset.py NETLIST INSTANCE")
    path, name = sys.argv[1:]
    text = netlist_edit.read(path)
    match = netlist_edit.find(text, name)
    if not match.group("master").startswith("SDFH"):
        netlist_edit.fail(f"{name} is a {match.group('master')}, not a scan flop")
    connections = netlist_edit.pins(match)
    if not connections.get("QN"):
        netlist_edit.fail(f"{name} drives no net from QN")
    netlist_edit.write(path, netlist_edit.connect(text, match, "D", connections["QN"]))
    print(f"hold_reset: D of {name} moved from {connections['D']} to its own output {connections['QN']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
