"""Draw the floorplan of a placed or routed DEF: SRAM macros, standard cells by unit and pins by interface.

Usage: floorplan_picture.py DEF IMAGE WIDTH LEF...
"""

import re
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("u_input", ("u_input",), 0x4e79a7),
    ("u_dct", ("u_dct",), 0xe15759),
    ("u_idtx", ("u_idtx",), 0xf28e2b),
    ("u_wht", ("u_wht",), 0x59a14f),
    ("u_rate_*", ("u_rate_dct", "u_rate_idtx", "u_rate_wht"), 0xb07aa1),
    ("u_select", ("u_select",), 0xedc948),
    ("u_output", ("u_output",), 0x76b7b2),
    ("u_regs", ("u_regs",), 0x9c755f),
    ("top level", (), 0xff9da7),
    ("clock and repair buffers", (), 0xc0c0c0),
]
TOP_LEVEL = len(UNITS) - 2
BUFFERS = len(UNITS) - 1

PINS = [
    ("clocks and resets", r"^(clk|axi_clk|rst_n|axi_rst_n)$", 0xd400aa),
    ("in_*", r"^in_", 0x1f3f99),
    ("rec_*", r"^rec_", 0x008a8a),
    ("ec_*", r"^ec_", 0xb00020),
    ("axi_*", r"^axi_", 0x6a2c91),
    ("scan_*", r"^scan_", 0x000000),
]

BUFFER_NAME = re.compile(r"^(hold\d|rebuffer\d|input\d|output\d|load_slew\d|clkbuf_)|_balance\d+$|_port_buffer")
UNNAMED_NAME = re.compile(r"^(_\d+_|remap\d+)$")

# scan, clock and wide control nets would tie distant units together
SKIPPED_PINS = {"SI", "SE", "CLK", "GCLK"}
FANOUT_LIMIT = 16


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                    masters[name] = {"class": None, "size": None}
                elif name and words[:1] == ["CLASS"] and masters[name]["class"] is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[:1] == ["SIZE"]:
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[:2] == ["END", name]:
                    name = None
    return masters


def statements(def_file):
    section = None
    tokens = []
    for line in def_file:
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] in ("DIEAREA", "UNITS"):
                yield words[0], words
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
            continue
        if words == ["END", section]:
            section = None
            continue
        tokens += words
        if tokens[-1] == ";":
            yield section, tokens
            tokens = []


def placement(tokens, path):
    for index, word in enumerate(tokens):
        if word in ("PLACED", "FIXED", "COVER"):
            return index
    sys.exit(f"picture: FAIL {tokens[1]} is not placed in {path}")


def read_def(path):
    design = {"units": None, "die": None, "components": [], "pins": [], "nets": []}
    with open(path) as def_file:
        for section, tokens in statements(def_file):
            if section == "UNITS":
                design["units"] = int(tokens[3])
            elif section == "DIEAREA":
                design["die"] = [int(tokens[i]) for i in (2, 3, 6, 7)]
            elif section == "COMPONENTS":
                place = placement(tokens, path)
                location = (int(tokens[place + 2]), int(tokens[place + 3]))
                design["components"].append((tokens[1], tokens[2], location, tokens[place + 5]))
            elif section == "PINS":
                use = tokens[tokens.index("USE") + 1] if "USE" in tokens else "SIGNAL"
                if use == "SIGNAL":
                    place = placement(tokens, path)
                    design["pins"].append((tokens[1], (int(tokens[place + 2]), int(tokens[place + 3]))))
            elif section == "NETS":
                end = tokens.index("+") if "+" in tokens else len(tokens)
                connections = [(tokens[i + 1], tokens[i + 2]) for i in range(2, end - 3) if tokens[i] == "("]
                design["nets"].append([(inst, pin) for inst, pin in connections if inst != "PIN"])
    if None in (design["units"], design["die"]) or not design["components"] or not design["pins"]:
        sys.exit(f"picture: FAIL {path} lacks UNITS, DIEAREA, COMPONENTS or PINS")
    return design


def unit_of(name):
    top = name.split(".")[0]
    for index, (label, prefixes, color) in enumerate(UNITS):
        if top in prefixes:
            return index
    if UNNAMED_NAME.match(name):
        return None
    if BUFFER_NAME.search(name):
        return BUFFERS
    return TOP_LEVEL


def units_by_connection(groups, nets):
    neighbours = defaultdict(set)
    for connections in nets:
        members = sorted({inst for inst, pin in connections if pin not in SKIPPED_PINS and inst in groups})
        if len(members) <= FANOUT_LIMIT:
            for inst in members:
                neighbours[inst].update(members)

    # synthesis keeps the unit name only on registers and clock gates, so the other logic takes the unit
    # that most of its nearest named neighbours have, breadth-first from those
    found = {name: group for name, group in groups.items() if group is not None and group < TOP_LEVEL}
    frontier = list(found)
    while frontier:
        votes = defaultdict(Counter)
        for name in frontier:
            for other in neighbours[name]:
                if other not in found:
                    votes[other][found[name]] += 1
        for name, counter in votes.items():
            found[name] = min(counter.items(), key=lambda item: (-item[1], item[0]))[0]
        frontier = list(votes)
    return found


def cell_box(location, size, orient, units):
    width, height = (size[1], size[0]) if orient in ("E", "W", "FE", "FW") else size
    x, y = location
    return db.Box(x, y, x + round(width * units), y + round(height * units))


def layer_style(view, layout, layer, fill, frame=None, hollow=False, width=1):
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer).layer}/0@1"
    node.fill_color = fill
    node.frame_color = fill if frame is None else frame
    node.dither_pattern = 1 if hollow else 0
    node.width = width
    view.insert_layer(view.end_layers(), node)


def main(def_path, image_path, image_width, *lef_paths):
    masters = read_lef(lef_paths)
    design = read_def(def_path)
    units = design["units"]
    missing = sorted({master for name, master, location, orient in design["components"] if master not in masters})
    if missing:
        sys.exit(f"picture: FAIL no LEF gives the masters {' '.join(missing[:5])}")

    # cells and macros, without filler and taps
    macros = []
    cells = {}
    for name, master, location, orient in design["components"]:
        kind = masters[master]["class"] or ""
        box = cell_box(location, masters[master]["size"], orient, units)
        if kind.startswith("BLOCK"):
            macros.append((name.split(".")[0], box))
        elif kind.split()[:2] not in (["CORE", "SPACER"], ["CORE", "WELLTAP"]):
            cells[name] = box
    named = {name: unit_of(name) for name in cells}
    connected = units_by_connection(named, design["nets"])
    groups = {name: group if group is not None else connected.get(name, TOP_LEVEL) for name, group in named.items()}

    layout = db.Layout()
    layout.dbu = 1 / units
    top = layout.create_cell("floorplan")
    layers = {}

    def shapes(key):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
        return top.shapes(layers[key])

    for name, box in cells.items():
        shapes(("unit", groups[name])).insert(box)
    for label, box in macros:
        shapes("macro").insert(box)
        text = db.Text(label, db.Trans(db.Trans.R90, box.center().x, box.center().y))
        text.size, text.font = round(2.4 * units), 2
        text.halign, text.valign = db.Text.HAlignCenter, db.Text.VAlignCenter
        shapes("macro label").insert(text)

    # pins as ticks outward from their edge
    left, bottom, right, top_edge = design["die"]
    die = db.Box(left, bottom, right, top_edge)
    shapes("die").insert(die)
    tick, half = 2 * units, units // 4
    pin_counts = Counter()
    for name, (x, y) in design["pins"]:
        group = next((i for i, (label, pattern, color) in enumerate(PINS) if re.match(pattern, name)), None)
        if group is None:
            sys.exit(f"picture: FAIL pin {name} belongs to no interface group")
        edge = min((x - left, "west"), (right - x, "east"), (y - bottom, "south"), (top_edge - y, "north"))[1]
        box = {"west": db.Box(left - tick, y - half, left, y + half),
               "east": db.Box(right, y - half, right + tick, y + half),
               "south": db.Box(x - half, bottom - tick, x + half, bottom),
               "north": db.Box(x - half, top_edge, x + half, top_edge + tick)}[edge]
        shapes(("pin", group)).insert(box)
        pin_counts[PINS[group][0], edge] += 1

    # legend under the die, units in the first two columns and pins in the next two
    margin = 4 * units
    column = (die.width() + 2 * margin) // 4
    row = round(4.5 * units)
    swatch = round(2.6 * units)
    entries = [(("unit", i), label, i // 5, i % 5) for i, (label, prefixes, color) in enumerate(UNITS)]
    entries += [(("pin", i), label, 2 + i // 3, i % 3) for i, (label, pattern, color) in enumerate(PINS)]
    for key, label, slot, line in entries:
        x = left - margin + slot * column + units
        y = bottom - margin - tick - line * row - swatch
        if key[0] == "pin":
            shapes(key).insert(db.Box(x + swatch // 2 - half, y, x + swatch // 2 + half, y + swatch))
        else:
            shapes(key).insert(db.Box(x, y, x + swatch, y + swatch))
        text = db.Text(label, db.Trans(x + swatch + units, y + swatch // 2))
        text.valign = db.Text.VAlignCenter
        shapes("legend").insert(text)

    view = lay.LayoutView()
    for option, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-font", "0"),
                          ("apply-text-trans", "true"), ("drawing-workers", "1"), ("text-color", "#000000")):
        view.set_config(option, value)
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    # the view marks every text origin with a dot in the frame color, so labels take the color behind them
    for key, layer in layers.items():
        if key == "die":
            layer_style(view, layout, layer, 0x000000, hollow=True)
        elif key == "macro":
            layer_style(view, layout, layer, 0xdde3ec, frame=0x202020, width=2)
        elif key == "macro label":
            layer_style(view, layout, layer, 0x000000, frame=0xdde3ec)
        elif key == "legend":
            layer_style(view, layout, layer, 0x000000, frame=0xffffff)
        elif key[0] == "unit":
            layer_style(view, layout, layer, UNITS[key[1]][2])
        else:
            layer_style(view, layout, layer, PINS[key[1]][2])

    area = db.Box(left - margin, bottom - margin - tick - 5 * row, right + margin, top_edge + margin).to_dtype(layout.dbu)
    width = int(image_width)
    height = round(width * area.height() / area.width())
    view.save_image_with_options(image_path, width, height, 1, 1, 0, area, False)

    by_name = sum(1 for group in named.values() if group is not None)
    by_connection = sum(1 for name, group in named.items() if group is None and name in connected)
    print(f"picture: {len(macros)} macros, {len(cells)} cells ({by_name} by name, {by_connection} by connection, "
          f"{len(cells) - by_name - by_connection} unreached), {len(design['pins'])} pins, {width} x {height} px")
    for group, (label, prefixes, color) in enumerate(UNITS):
        print(f"picture: unit {label}: {sum(1 for value in groups.values() if value == group)} cells")
    for (label, edge), count in sorted(pin_counts.items()):
        print(f"picture: pins {label}: {count} on the {edge} edge")


if __name__ == "__main__":
    main(*sys.argv[1:])
