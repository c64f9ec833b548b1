#!/usr/bin/env python3
import re
import sys

import netlist_edit

# swaps RVT cells for their SLVT twins, in netlist order, until SLVT is the given share of
# the standard cells
CELL = re.compile(r"^(\w+_ASAP7_75t_)(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    if len(sys.argv) != 3:
        netlist_edit.fail("usage: raise_slvt.py NETLIST PERCENT")
    path, percent = sys.argv[1], float(sys.argv[2])
    text = netlist_edit.read(path)
    cells = [(master, match) for master, _, match in netlist_edit.instances(text)
             if CELL.match(master) and not PHYSICAL.match(master)]
    slvt = sum(1 for master, _ in cells if master.endswith("_SL"))
    wanted = int(len(cells) * percent / 100.0) + 1 - slvt
    swaps = [match for master, match in cells if master.endswith("_R")][:max(0, wanted)]
    if wanted <= 0 or len(swaps) < wanted:
        netlist_edit.fail(f"cannot reach {percent}% SLVT: {len(cells)} cells, {slvt} SLVT, "
                          f"{len(swaps)} RVT to swap for {wanted} needed")
    pieces = []
    done = 0
    for match in swaps:
        pieces.append(text[done:match.end("master") - 1] + "SL")
        done = match.end("master")
    netlist_edit.write(path, "".join(pieces) + text[done:])
    print(f"raise_slvt: {len(swaps)} RVT cells swapped to SLVT, {slvt + len(swaps)} of {len(cells)} now SLVT")
    return 0


if __name__ == "__main__":
    sys.exit(main())
