#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

# the platform's M4 wire width, whose half is a DEF wire's default end extension
M4_WIDTH = 0.024


def fail(text):
    raise SystemExit(f"drc_macro_pin: {text}")


def lef_pins(path):
    # outline, signal pins and supply shapes on M4 of each macro, in the macro's own frame
    text = open(path).read()
    macros = {}
    for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
        if size is None:
            continue
        signal, supply = [], []
        for pin in re.finditer(r"PIN (\S+)(.*?)END \1", macro.group(2), re.S):
            use = re.search(r"USE (\w+)", pin.group(2))
            for layer, rects in re.findall(r"LAYER (\w+) ;((?:\s*RECT[^;]*;)+)", pin.group(2)):
                if layer != "M4":
                    continue
                for rect in re.findall(r"RECT ([-\d. ]+);", rects):
                    box = db.DBox(*(float(value) for value in rect.split()))
                    if use and use.group(1) in ("POWER", "GROUND"):
                        supply.append(box)
                    else:
                        signal.append((pin.group(1), box))
        macros[macro.group(1)] = (db.DBox(0, 0, float(size.group(1)), float(size.group(2))), signal, supply)
    return macros


def read_def(path, lefs):
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.produce_net_names = True
    config.net_property_name = "net"
    config.instance_property_name = "name"
    config.routing_suffix = ".NET"
    for switch in ("produce_special_routing", "produce_labels", "produce_pins", "produce_cell_outlines",
                   "produce_placement_blockages", "produce_regions", "produce_blockages", "produce_via_geometry"):
        setattr(config, switch, False)
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(path, options)
    return layout


def main():
    parser = argparse.ArgumentParser(description="copies a DEF with an M4 wire of a routed net drawn past an SRAM "
                                                 "pin toward the macro's supply stripe")
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    parser.add_argument("--lef", nargs="+", required=True, help="the tech LEF and the LEFs of the cells and macros")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--grid", nargs=2, type=int, required=True, metavar=("COLUMNS", "ROWS"),
                        help="windows of sign-off's drc across and up the die")
    parser.add_argument("--window", action="append", default=[], help="grid places column,row allowed for the plant")
    parser.add_argument("--gap", type=float, default=0.012, help="um left between the wire's end and the stripe")
    parser.add_argument("--window-out", required=True, help="file for the grid place and the net of the plant")
    args = parser.parse_args()

    macros = {}
    for lef in args.lef:
        macros.update({name: pins for name, pins in lef_pins(lef).items() if pins[1] and pins[2]})
    layout = read_def(args.def_in, args.lef)
    top = layout.top_cell()
    index = layout.find_layer(db.LayerInfo("M4.NET"))
    if index is None:
        fail(f"{args.def_in} has no routed M4")

    # the net on each macro pin
    text = open(args.def_in).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"{args.def_in} has no NETS section")
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?)(?=\+ |;)", text[start:end], re.S | re.M):
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2)):
            nets[(instance, pin)] = match.group(1)

    # the first pin, by macro and height, that lies within a stripe's height, has a routed M4 wire
    # ending on it and puts the planted marker in an allowed window over the macro
    width = args.die[0] / args.grid[0]
    height = args.die[1] / args.grid[1]
    allowed = {tuple(int(value) for value in token.split(",")) for token in args.window}
    instances = sorted((instance for instance in top.each_inst() if instance.cell.name in macros),
                       key=lambda instance: instance.property("name"))
    plant = None
    for instance in instances:
        name = instance.property("name")
        trans = instance.dcplx_trans
        size, signal, supply = macros[instance.cell.name]
        outline = trans * size
        stripes = [trans * box for box in supply]
        for pin_name, box in sorted(signal, key=lambda item: (item[1].bottom, item[0])):
            pin = trans * box
            net = nets.get((name, pin_name))
            if net is None:
                continue
            beside = [stripe for stripe in stripes if stripe.bottom <= pin.bottom and pin.top <= stripe.top
                      and (stripe.right <= pin.left or pin.right <= stripe.left)]
            if not beside:
                continue
            stripe = min(beside, key=lambda stripe: max(stripe.left - pin.right, pin.left - stripe.right))
            west = stripe.right <= pin.left
            gap = pin.left - stripe.right if west else stripe.left - pin.right
            if gap <= args.gap + 0.001:
                continue
            wires = [shape for shape in top.shapes(index).each_touching(pin.to_itype(layout.dbu))
                     if shape.property("net") == net]
            if not wires:
                continue
            tip = stripe.right + args.gap if west else stripe.left - args.gap
            centre = db.DPoint((tip + (stripe.right if west else stripe.left)) / 2, pin.center().y)
            place = (int(centre.x // width), int(centre.y // height))
            if allowed and place not in allowed or not outline.contains(centre):
                continue
            plant = (name, pin_name, net, pin, stripe, west, gap, tip, centre, place)
            break
        if plant:
            break
    if plant is None:
        fail("no SRAM pin within a stripe's height with a routed M4 wire on it"
             + (f" in {' '.join(args.window)}" if allowed else ""))
    name, pin_name, net, pin, stripe, west, gap, tip, centre, place = plant

    # a segment of the pin's net from the pin's centre toward the stripe, whose end extension of
    # half a width stops the given gap short of the stripe
    begin = round(pin.center().x * units)
    finish = round((tip + M4_WIDTH / 2 if west else tip - M4_WIDTH / 2) * units)
    level = round(pin.center().y * units)
    header = re.search(rf"^\s*- {re.escape(net)}\s[^;]*?\+ ROUTED[^\n]*\n", text[start:end], re.M)
    if header is None:
        fail(f"net {net} has no routing in {args.def_in}")
    cut = start + header.end()
    segment = f"      NEW M4 ( {begin} {level} ) ( {finish} * )\n"
    with open(args.def_out, "w") as out:
        out.write(text[:cut] + segment + text[cut:])
    with open(args.window_out, "w") as out:
        out.write(f"{place[0]},{place[1]} {net}\n")
    print(f"drc_macro_pin: window {place[0]},{place[1]}: {name} pin {pin_name} (net {net}) at "
          f"({pin.left:.3f}, {pin.bottom:.3f}; {pin.right:.3f}, {pin.top:.3f}) um, stripe from x {stripe.left:.3f} to "
          f"{stripe.right:.3f} um, {gap * 1000:.0f} nm away; "
          f"M4 wire of the net drawn from x {begin / units:.3f} to {finish / units:.3f} um, its end "
          f"{args.gap * 1000:.0f} nm from the stripe, marker centre ({centre.x:.3f}, {centre.y:.3f}) um over the macro")


if __name__ == "__main__":
    sys.exit(main())
