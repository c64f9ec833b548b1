#!/usr/bin/env python3
import re
import sys

import netlist_edit

# drops the clock edges of one SRAM's reads: the wrapper's clock gate opens on the write enable
# alone, so a read leaves the data of the last access at the macro's outputs
BUFFER = re.compile(r"^(BUF|HB\d)")


def source(net, drivers):
    # the net behind a chain of buffers
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        net = drivers[net]
    return net


def main():
    if len(sys.argv) != 3:
        netlist_edit.fail("usage: drop_sram_read.py NETLIST WRAPPER")
    path, wrapper = sys.argv[1:]
    text = netlist_edit.read(path)
    drivers = {}
    for master, _, match in netlist_edit.instances(text):
        if BUFFER.match(master):
            connections = netlist_edit.pins(match)
            if connections.get("Y") and connections.get("A"):
                drivers[connections["Y"]] = connections["A"]

    gate = netlist_edit.find(text, f"{wrapper}.u_gate.u_icg")
    macro = netlist_edit.find(text, f"{wrapper}.u_macro")
    if not gate.group("master").startswith("ICG") or not macro.group("master").startswith("fakeram"):
        netlist_edit.fail(f"{wrapper} holds a {gate.group('master')} and a {macro.group('master')}, "
                          f"not a clock gate and an SRAM")
    enable = netlist_edit.pins(gate).get("ENA")
    chip_enable = netlist_edit.pins(macro).get("ce_in")
    write_enable = netlist_edit.pins(macro).get("we_in")
    if not enable or not chip_enable or not write_enable:
        netlist_edit.fail(f"{wrapper}: ENA {enable}, ce_in {chip_enable}, we_in {write_enable}")
    if source(enable, drivers) != source(chip_enable, drivers):
        netlist_edit.fail(f"{wrapper}: the gate's ENA ({enable}) and the macro's ce_in ({chip_enable}) "
                          f"are not one signal")
    if source(write_enable, drivers) == source(chip_enable, drivers):
        netlist_edit.fail(f"{wrapper}: we_in and ce_in are one signal, so no read can be dropped")

    netlist_edit.write(path, netlist_edit.connect(text, gate, "ENA", write_enable))
    print(f"drop_sram_read: ENA of {wrapper}.u_gate.u_icg moved from {enable} to the macro's we_in net "
          f"{write_enable}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
