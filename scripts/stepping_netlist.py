#!/usr/bin/env python3
import argparse
import re
import sys

# scan flops of the layout stand in the reference as the plain flops that synthesis maps to,
# with the scan pins left off, as equivalence holds scan_en at 0
PLAIN_FLOPS = {"SDFHx1_ASAP7_75t_R": ("DFFHQNx1_ASAP7_75t_R", ("CLK", "D", "QN"))}
OUTPUT_PINS = ("Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def fail(text):
    print(f"stepping_netlist: {text}")
    sys.exit(1)


def plain(name):
    # the patch names cells and nets as the DEF does, with brackets escaped
    return name.replace("\\", "")


def verilog_name(name):
    name = plain(name)
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def read_cells(text):
    cells = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: plain(net.strip()) for pin, net in CONNECTION.findall(body)}
        cells[plain(name.strip())] = (master, pins)
    return cells


def drivers(cells):
    driven = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                driven[net] = (name, pin)
    return driven


def read_patch(path):
    moves = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 4 or words[3] == "-":
                fail(f"cannot read '{line.strip()}' in {path}")
            moves.append([plain(word) for word in words])
    if not moves:
        fail(f"{path} holds no pin move")
    return moves


def main():
    parser = argparse.ArgumentParser(description="the base's synthesized netlist with the patch applied")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the base")
    parser.add_argument("--patch", required=True, help="pin moves, one a line: cell, pin, old net, new net")
    parser.add_argument("--final", help="the stepping's routed netlist, from which spare cells are taken")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    moves = read_patch(args.patch)
    synth_cells = read_cells(text)
    synth_nets = set(re.findall(r"^\s*(?:wire|input|output)\s+(?:\[[^]]*\]\s*)?(\\\S+|\w+)\s*;", text, re.MULTILINE))
    synth_nets = {plain(net) for net in synth_nets}
    synth_driven = drivers(synth_cells)

    final_cells = {}
    final_driven = {}
    if args.final:
        with open(args.final) as handle:
            final_cells = read_cells(handle.read())
        final_driven = drivers(final_cells)

    # spare cells that the patch connects come from the routed netlist, with each input traced back
    # through the repair and tree buffers and inverter pairs to the net that synthesis named
    added = {}
    new_nets = set()

    def reference_net(net, trail):
        if net in trail:
            fail(f"loop through {net}")
        trail = trail + [net]
        if net not in final_driven:
            if net in synth_nets and net not in synth_driven:
                return net
            fail(f"{net} has no driver in {args.final} and is no input of {args.netlist}")
        cell, pin = final_driven[net]
        master = final_cells[cell][0]
        if cell in synth_cells:
            synth_pins = synth_cells[cell][1]
            if pin not in synth_pins:
                fail(f"{cell} has no pin {pin} in {args.netlist}")
            return synth_pins[pin]
        if cell in added or re.match(r"(spare_|\w+\.spare_)", cell):
            add(cell)
            return net
        if master.startswith("BUF"):
            return reference_net(final_cells[cell][1]["A"], trail)
        if master.startswith("INV"):
            source = final_cells[cell][1]["A"]
            if source in final_driven:
                first, _ = final_driven[source]
                if first not in synth_cells and final_cells[first][0].startswith("INV"):
                    return reference_net(final_cells[first][1]["A"], trail)
            fail(f"{net} comes from the lone inverter {cell}, which synthesis did not place")
        fail(f"{net} comes from {cell} ({master}), which is neither in {args.netlist} nor a spare")

    def add(cell):
        if cell in added:
            return
        if cell not in final_cells:
            fail(f"no cell {cell} in {args.final or 'the synthesized netlist'}")
        master, pins = final_cells[cell]
        if master in PLAIN_FLOPS:
            master, kept = PLAIN_FLOPS[master]
            pins = {pin: net for pin, net in pins.items() if pin in kept}
        added[cell] = (master, {})
        connections = {}
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUT_PINS:
                if net in synth_nets:
                    fail(f"{cell}/{pin} drives {net}, a net of {args.netlist}")
                new_nets.add(net)
                connections[pin] = net
            else:
                connections[pin] = reference_net(net, [])
        added[cell] = (master, connections)

    moved = 0
    for cell, pin, old, new in moves:
        if cell not in synth_cells:
            if not args.final:
                fail(f"{args.netlist} has no cell {cell}, and no routed netlist was given")
            if final_cells.get(cell, (None, {}))[1].get(pin) != new:
                fail(f"{cell}/{pin} is not on {new} in {args.final}")
            add(cell)
            continue
        if new not in synth_nets:
            if not args.final:
                fail(f"{args.netlist} has no net {new}")
            reference_net(new, [])
            if new not in new_nets:
                fail(f"{new} is no net of {args.netlist} and no output of a spare")
        head = re.compile(r"^(\s*\w+\s+)" + re.escape(verilog_name(cell)) + r"\s*\(", re.MULTILINE)
        found = list(head.finditer(text))
        if len(found) != 1:
            fail(f"{args.netlist} has {len(found)} cells {cell}")
        end = text.index(");", found[0].end())
        body = text[found[0].end():end]
        connection = re.compile(r"\." + re.escape(pin) + r"\(\s*" + re.escape(verilog_name(old)) + r"\s*\)")
        if len(connection.findall(body)) != 1:
            fail(f"{cell} pin {pin} is not on {old} in {args.netlist}")
        body = connection.sub(lambda match: f".{pin}({verilog_name(new)})", body)
        text = text[:found[0].end()] + body + text[end:]
        moved += 1

    lines = [f"  wire {verilog_name(net)};" for net in sorted(new_nets)]
    for cell in sorted(added):
        master, connections = added[cell]
        pins = ",\n".join(f"    .{pin}({verilog_name(net)})" for pin, net in sorted(connections.items()))
        lines.append(f"  {master} {verilog_name(cell)} (\n{pins}\n  );")
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(lines) + ("\n" if lines else "") + text[end:]

    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"stepping_netlist: {moved} pins moved and {len(added)} spare cells added "
          f"({', '.join(sorted(added)) or 'none'}) in a copy of {args.netlist}")


if __name__ == "__main__":
    main()
