#!/usr/bin/env python3
"""Deliberate test bug: removes the parasitics of one loaded net from a SPEF file."""
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: drop_spef_net.py SPEF")
    path = sys.argv[1]
    with open(path) as handle:
        lines = handle.readlines()

    # the first net with a driver and at least one load
    start = None
    for index, line in enumerate(lines):
        if not line.startswith("*D_NET"):
            continue
        end = index
        while end < len(lines) and not lines[end].startswith("*END"):
            end += 1
        connections = [entry.split() for entry in lines[index:end] if entry.startswith("*I ") or entry.startswith("*P ")]
        directions = [fields[2] for fields in connections if len(fields) > 2]
        if "O" in directions and "I" in directions:
            start = index
            break
    if start is None:
        sys.exit(f"drop_spef_net: no loaded net in {path}")

    net = lines[start].split()[1]
    del lines[start:end + 1]
    with open(path, "w") as handle:
        handle.writelines(lines)
    print(f"drop_spef_net: removed the parasitics of net {net} from {path}")


if __name__ == "__main__":
    main()
