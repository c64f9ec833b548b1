#!/usr/bin/env python3
import re
import sys

import netlist_edit

# cuts one scan chain in the middle: the SI pin of a scan flop whose chain neighbour is
# another scan flop goes to the flop's own D net, which a logic gate drives
OUTPUTS = ("QN", "Q", "Y", "CON", "SN", "GCLK")
PASSING = re.compile(r"^(BUF|INV|HB\d|SDFH|SDFL|DLL|DHL)")


def main():
    if len(sys.argv) != 2:
        netlist_edit.fail("usage: cut_scan_chain.py NETLIST")
    path = sys.argv[1]
    text = netlist_edit.read(path)
    cells = list(netlist_edit.instances(text))
    driver = {}
    for master, name, match in cells:
        for pin, net in netlist_edit.pins(match).items():
            if pin in OUTPUTS and net:
                driver[net] = master
    for master, name, match in cells:
        if not master.startswith("SDFH"):
            continue
        connections = netlist_edit.pins(match)
        chain_driver = driver.get(connections.get("SI"), "")
        data_driver = driver.get(connections.get("D"), "")
        if chain_driver.startswith("SDFH") and data_driver and not PASSING.match(data_driver):
            netlist_edit.write(path, netlist_edit.connect(text, match, "SI", connections["D"]))
            print(f"cut_scan_chain: SI of {name} moved from {connections['SI']} to its D net {connections['D']} "
                  f"({data_driver})")
            return 0
    netlist_edit.fail(f"no scan flop in {path} follows another scan flop and has a gate on D")


if __name__ == "__main__":
    sys.exit(main())
