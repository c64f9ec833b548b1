#!/usr/bin/env python3
import argparse
import re
import sys

CLOCK_PORTS = {"clk": "core", "axi_clk": "register"}
SCAN_CONTROLS = ("scan_en", "scan_mode")

FLOP = "DFFHQNx1_ASAP7_75t_R"
LEAF_BUFFER = "BUFx4_ASAP7_75t_L"
BRANCH_BUFFER = "BUFx8_ASAP7_75t_L"
ROOT_BUFFER = "BUFx12f_ASAP7_75t_L"
DELAY_BUFFER = "BUFx4_ASAP7_75t_L"
LEAF_FANOUT = 16
BRANCH_FANOUT = 8
OUTPUT_PINS = ("QN", "Y")

DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")


def read_ports(path):
    ports = []
    with open(path) as handle:
        for line in handle:
            if line.lstrip().startswith(("wire", "endmodule")):
                break
            match = DECLARATION.match(line)
            if not match:
                continue
            direction, high, low, name = match.groups()
            if high is None:
                bits = [None]
            else:
                high, low = int(high), int(low)
                step = -1 if high >= low else 1
                bits = list(range(high, low + step, step))
            ports.append((direction, name, bits))
    if not ports:
        sys.exit(f"make_top: no port declarations in {path}")
    return ports


def bit_name(name, bit):
    return name if bit is None else f"{name}[{bit}]"


def flat_name(name, bit):
    return name if bit is None else f"{name}_{bit}"


def port_domain(name):
    return "register" if name.startswith("axi_") else "core"


class Netlist:
    def __init__(self):
        self.wires = []
        self.cells = []
        self.pins = {}

    def wire(self, name):
        self.wires.append(name)
        return name

    def cell(self, master, name, **pins):
        connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        self.cells.append(f"  {master} {name} ({connections});")
        for pin, net in pins.items():
            self.pins.setdefault(net, []).append((name, pin, master))


def clock_tree(netlist, domain, source, sinks, delay_stages):
    net = source
    for stage in range(delay_stages):
        out = netlist.wire(f"{domain}_clock_delay_{stage}")
        netlist.cell(DELAY_BUFFER, f"u_{domain}_clock_delay_{stage}", A=net, Y=out)
        net = out

    leaves = [sinks[index:index + LEAF_FANOUT] for index in range(0, len(sinks), LEAF_FANOUT)]
    branches = [leaves[index:index + BRANCH_FANOUT] for index in range(0, len(leaves), BRANCH_FANOUT)]
    trunk = netlist.wire(f"{domain}_clock_trunk")
    netlist.cell(ROOT_BUFFER, f"u_{domain}_clock_trunk", A=net, Y=trunk)
    clock_pins = {}
    leaf_index = 0
    for branch_index, branch in enumerate(branches):
        branch_net = netlist.wire(f"{domain}_clock_branch_{branch_index}")
        netlist.cell(BRANCH_BUFFER, f"u_{domain}_clock_branch_{branch_index}", A=trunk, Y=branch_net)
        for leaf in branch:
            leaf_net = netlist.wire(f"{domain}_clock_leaf_{leaf_index}")
            netlist.cell(LEAF_BUFFER, f"u_{domain}_clock_leaf_{leaf_index}", A=branch_net, Y=leaf_net)
            for flop in leaf:
                clock_pins[flop] = leaf_net
            leaf_index += 1
    return clock_pins


def build(ports, delay_stages):
    netlist = Netlist()
    instances = {"a": {}, "b": {}}
    flops = []
    boundary = []
    launches = 0

    # divider: clk is the source halved, axi_clk rises with every other rise of clk
    netlist.wire("core_divided")
    netlist.wire("register_divided")
    netlist.wire("register_next")
    netlist.cell(FLOP, "u_clock_divide_core", CLK="clk_source", D="core_divided", QN="core_divided")
    netlist.cell("XOR2xp5_ASAP7_75t_R", "u_clock_divide_next", A="register_divided", B="core_divided",
                 Y="register_next")
    netlist.cell(FLOP, "u_clock_divide_register", CLK="clk_source", D="register_next", QN="register_divided")

    # test clock in place of the divided clocks while scan_mode is high
    netlist.wire("scan_mode_low")
    netlist.cell("INVx1_ASAP7_75t_R", "u_clock_select_invert", A="scan_mode", Y="scan_mode_low")
    roots = {}
    for domain in ("core", "register"):
        selected = netlist.wire(f"{domain}_clock_selected")
        netlist.cell("AO22x2_ASAP7_75t_R", f"u_clock_select_{domain}", A1=f"{domain}_divided",
                     A2="scan_mode_low", B1="test_clock", B2="scan_mode", Y=selected)
        root = netlist.wire(f"{domain}_clock_root")
        netlist.cell(ROOT_BUFFER, f"u_{domain}_clock_root", A=selected, Y=root)
        roots[domain] = root

    # each block clock pin has a driver of its own
    for letter in instances:
        for port, domain in CLOCK_PORTS.items():
            net = netlist.wire(f"{letter}_{port}")
            netlist.cell(ROOT_BUFFER, f"u_{letter}_{port}_driver", A=roots[domain], Y=net)
            instances[letter][port] = net
        for port in SCAN_CONTROLS:
            instances[letter][port] = port

    # a register on every other pin, but scan_out of u_a feeds scan_in of u_b directly
    for letter in instances:
        for direction, name, bits in ports:
            if name in CLOCK_PORTS or name in SCAN_CONTROLS:
                continue
            for bit in bits:
                pin = bit_name(name, bit)
                if name == "scan_out" and letter == "a":
                    net = netlist.wire(f"scan_link_{bit}")
                    instances["a"][pin] = net
                    instances["b"][f"scan_in[{bit}]"] = net
                    boundary.append((f"u_b/scan_in[{bit}]", "link", f"u_a/{pin}"))
                    continue
                if name == "scan_in" and letter == "b":
                    continue
                net = netlist.wire(f"{letter}_{flat_name(name, bit)}")
                instances[letter][pin] = net
                if direction == "input":
                    flop = f"launch_{letter}_{flat_name(name, bit)}"
                    flops.append((flop, port_domain(name), f"pattern[{launches}]", net))
                    boundary.append((f"u_{letter}/{pin}", "input", f"{flop}/QN"))
                    launches += 1
                else:
                    flop = f"capture_{letter}_{flat_name(name, bit)}"
                    flops.append((flop, port_domain(name), net, None))
                    boundary.append((f"u_{letter}/{pin}", "output", f"{flop}/D"))

    for domain in ("core", "register"):
        sinks = [flop[0] for flop in flops if flop[1] == domain]
        clock_pins = clock_tree(netlist, domain, roots[domain], sinks, delay_stages)
        for name, flop_domain, data, out in flops:
            if flop_domain != domain:
                continue
            if out is None:
                out = netlist.wire(f"{name}_q")
            netlist.cell(FLOP, name, CLK=clock_pins[name], D=data, QN=out)

    return netlist, instances, boundary, launches


def write_netlist(path, source, ports, netlist, instances, launches):
    lines = [f"// generated by tests/model_check/make_top.py from {source}",
             "module txd_pair (clk_source, test_clock, scan_en, scan_mode, pattern);",
             "  input clk_source;", "  input test_clock;", "  input scan_en;", "  input scan_mode;",
             f"  input [{launches - 1}:0] pattern;", ""]
    lines += [f"  wire {name};" for name in netlist.wires]
    lines.append("")
    lines += netlist.cells
    lines.append("")
    for letter, connections in instances.items():
        pins = []
        for direction, name, bits in ports:
            if bits == [None]:
                pins.append(f".{name}({connections[name]})")
            else:
                nets = ", ".join(connections[bit_name(name, bit)] for bit in bits)
                pins.append(f".{name}({{{nets}}})")
        lines.append(f"  txd u_{letter} (" + ",\n    ".join(pins) + ");")
    lines += ["endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def read_port_nets(path):
    # name map, unit lines and the parasitic network of every port net of the block
    names = {}
    units = []
    nets = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith(("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT", "*DIVIDER", "*DELIMITER",
                            "*BUS_DELIMITER")):
            units.append(line)
        elif re.match(r"^\*\d+ \S+$", line):
            key, name = line.split()
            names[key] = name
        elif line.startswith("*D_NET "):
            net = line.split()[1]
            section = []
            while not lines[index].startswith("*END"):
                section.append(lines[index])
                index += 1
            if any(entry.startswith("*P ") for entry in section):
                nets[names.get(net, net)] = section
        index += 1
    return names, units, nets


def stitch_net(net, copies, top_pin, names):
    # the block's port node becomes the top pin, or one joint where a wire runs from copy to copy,
    # and the wire's own nodes are numbered afresh on the top net
    numbers = {}
    junction = f"{top_pin[0]}:{top_pin[1]}" if top_pin else f"{net}:1"
    if not top_pin:
        numbers["junction"] = 1
    connections = []
    if top_pin:
        direction = "O" if top_pin[1] in OUTPUT_PINS else "I"
        connections.append(f"*I {junction} {direction} *D {top_pin[2]}")
    caps = {}
    resistors = []

    def node(letter, text, port):
        if text == port:
            return junction
        owner, _, tail = text.rpartition(":")
        if owner.startswith("*") and owner in names:
            owner = names[owner]
            if tail.isdigit() and owner == port:
                number = numbers.setdefault((letter, tail), len(numbers) + 1)
                return f"{net}:{number}"
            return f"u_{letter}/{owner}:{tail}"
        return f"u_{letter}/{text}"

    for letter, port, section in copies:
        part = None
        for entry in section[1:]:
            if entry in ("*CONN", "*CAP", "*RES"):
                part = entry
                continue
            fields = entry.split()
            if not fields:
                continue
            if part == "*CONN" and fields[0] == "*I":
                fields[1] = node(letter, fields[1], port)
                connections.append(" ".join(fields))
            elif part == "*CAP" and len(fields) == 3:
                name = node(letter, fields[1], port)
                caps[name] = caps.get(name, 0.0) + float(fields[2])
            elif part == "*CAP" and len(fields) == 4:
                # coupling to a net inside the copy counts as ground, as the timer does
                name = node(letter, fields[1], port)
                caps[name] = caps.get(name, 0.0) + float(fields[3])
            elif part == "*RES" and len(fields) == 4:
                resistors.append((node(letter, fields[1], port), node(letter, fields[2], port), fields[3]))
            elif part != "*CONN":
                raise ValueError(f"port net {port}: cannot read '{entry}'")

    lines = [f"*D_NET {net} {sum(caps.values()):.6g}", "*CONN"] + connections + ["*CAP"]
    lines += [f"{number} {name} {value:.6g}" for number, (name, value) in enumerate(caps.items(), 1)]
    lines.append("*RES")
    lines += [f"{number} {first} {second} {value}" for number, (first, second, value) in enumerate(resistors, 1)]
    lines += ["*END", ""]
    return lines


def write_spef(path, source, netlist, instances, block_spef):
    names, units, port_nets = read_port_nets(block_spef)
    top_nets = {}
    for letter, connections in instances.items():
        for port, net in connections.items():
            if port in SCAN_CONTROLS:
                continue
            top_nets.setdefault(net, []).append((letter, port))

    lines = ['*SPEF "ieee 1481-1999"', '*DESIGN "txd_pair"', '*DATE ""', '*VENDOR ""',
             '*PROGRAM "tests/model_check/make_top.py"', f'*VERSION "port wires of {source}"',
             '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"'] + units + [""]
    for net, copies in top_nets.items():
        top_pins = netlist.pins.get(net, [])
        if len(top_pins) > 1:
            raise ValueError(f"top net {net} has {len(top_pins)} top pins")
        sections = []
        for letter, port in copies:
            if port not in port_nets:
                raise ValueError(f"{block_spef} has no net for port {port}")
            sections.append((letter, port, port_nets[port]))
        lines += stitch_net(net, sections, top_pins[0] if top_pins else None, names)
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return len(top_nets)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="block netlist whose port list is read")
    parser.add_argument("--spef", required=True, help="block parasitics whose port wires are joined to the top")
    parser.add_argument("--delay-stages", type=int, default=0)
    parser.add_argument("--out", required=True, help="top netlist")
    parser.add_argument("--out-spef", required=True, help="top parasitics of the nets that reach a copy")
    parser.add_argument("--boundary", required=True, help="list of boundary ports")
    args = parser.parse_args()

    ports = read_ports(args.netlist)
    netlist, instances, boundary, launches = build(ports, args.delay_stages)
    write_netlist(args.out, args.netlist, ports, netlist, instances, launches)
    stitched = write_spef(args.out_spef, args.spef, netlist, instances, args.spef)

    # every boundary path and the top pin whose slack stands for it
    with open(args.boundary, "w") as handle:
        handle.write(f"# generated by tests/model_check/make_top.py from {args.netlist}\n")
        for port, kind, pin in boundary:
            handle.write(f"{port} {kind} {pin}\n")

    captures = sum(1 for port, kind, pin in boundary if kind == "output")
    links = sum(1 for port, kind, pin in boundary if kind == "link")
    print(f"model-check: top txd_pair with {launches} launching and {captures} capturing registers, {links} scan links, "
          f"{stitched} port wires joined to the top")


if __name__ == "__main__":
    main()
