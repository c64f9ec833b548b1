#!/usr/bin/env python3
import argparse
import collections
import re
import sys

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
KEYWORDS = {"TAPER", "STYLE", "TAPERRULE", "MASK", "VIRTUAL", "RECT"}


def fail(text):
    sys.exit(f"eco_compare: {text}")


def read_def(path):
    sections = {}
    current = None
    declared = {}
    entry = []
    units = None
    vias = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(error)
    with handle:
        for line in handle:
            stripped = line.strip()
            if current is None:
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+)\s*;", stripped)
                if match:
                    units = int(match.group(1))
                match = re.match(r"^(COMPONENTS|NETS|SPECIALNETS|PINS|VIAS)\s+(\d+)\s*;", stripped)
                if match:
                    current = match.group(1)
                    declared[current] = int(match.group(2))
                    sections[current] = {}
                continue
            if stripped.startswith("END " + current):
                current = None
                continue
            entry.append(stripped)
            if stripped.endswith(";"):
                words = " ".join(entry).split()
                entry = []
                if len(words) < 2 or words[0] != "-":
                    fail(f"{path}: cannot read an entry of {current}: {' '.join(words[:6])}")
                sections[current][words[1]] = words
    if units is None:
        fail(f"{path} has no UNITS DISTANCE")
    for section in SECTIONS:
        if section not in sections:
            fail(f"{path} has no {section} section")
        if len(sections[section]) != declared[section]:
            fail(f"{path}: {len(sections[section])} entries in {section}, which declares {declared[section]}")

    # metal layers of the design's own vias, from their LAYERS or RECT shapes
    for name, words in sections.get("VIAS", {}).items():
        text = " ".join(words)
        match = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", text)
        metals = [match.group(1), match.group(2)] if match else sorted(set(re.findall(r"RECT (M\d+)", text)))
        vias[name] = metals
    return sections, units, vias


def via_metals(name, vias):
    if name in vias:
        return vias[name]
    match = re.match(r"^VIA(\d)(\d)", name)
    return [f"M{match.group(1)}", f"M{match.group(2)}"] if match else []


def net_parts(words, vias, label):
    # connections, wire segments as (layer, start, end), patches as (layer, point, rectangle) and vias as
    # (name, point), each counted
    text = " ".join(words)
    head, *wiring = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", text)
    connections = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", head)))
    wires = collections.Counter()
    placed = collections.Counter()
    patches = collections.Counter()
    routed = " NEW ".join(re.split(r"\+ [A-Z]", part)[0].rstrip(" ;") for part in wiring)
    for statement in re.split(r"\bNEW\b", routed):
        tokens = statement.split()
        if not tokens:
            continue
        layer = tokens[0]
        point = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) not in (2, 3):
                    fail(f"net {label}: cannot read the point {' '.join(tokens[index:close + 1])}")
                if point is None and "*" in values:
                    fail(f"net {label}: a first point with *")
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None and (x, y) != point:
                    wires[layer, min(point, (x, y)), max(point, (x, y))] += 1
                point = (x, y)
                index = close + 1
            elif token == "RECT":
                close = tokens.index(")", index)
                patches[layer, point, " ".join(tokens[index + 2:close])] += 1
                index = close + 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif token == "TAPER":
                index += 1
            elif token == "VIRTUAL":
                fail(f"net {label}: virtual wires are not read")
            else:
                if point is None:
                    fail(f"net {label}: via {token} without a point")
                placed[token, point] += 1
                metals = via_metals(token, vias)
                if layer in metals and len(metals) == 2:
                    layer = metals[1 - metals.index(layer)]
                elif index + 1 < len(tokens):
                    fail(f"net {label}: wire after via {token}, whose layers are unknown")
                index += 1
    return connections, wires, placed, patches


def length(wires):
    return sum(count * (abs(end[0] - start[0]) + abs(end[1] - start[1])) for (_, start, end), count in wires.items())


def by_layer(wires):
    layers = collections.defaultdict(collections.Counter)
    for key, count in wires.items():
        layers[key[0]][key] += count
    return layers


def main():
    parser = argparse.ArgumentParser(description="cells, nets and layers that differ between a base DEF and a changed one")
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--patch", help="patch whose nets and pins the report marks")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    moves = []
    if args.patch:
        try:
            with open(args.patch) as handle:
                for line in handle:
                    words = line.split()
                    if words and not words[0].startswith("#"):
                        if len(words) != 4:
                            fail(f"cannot read '{line.strip()}' in {args.patch}")
                        moves.append(words)
        except OSError as error:
            fail(error)
    patch_nets = {net for move in moves for net in move[2:] if net != "-"}

    base, units, base_vias = read_def(args.base)
    changed, changed_units, changed_vias = read_def(args.changed)
    if units != changed_units:
        fail(f"{units} and {changed_units} database units a micron")
    via_defs = {**base_vias, **changed_vias}
    lines = []

    # cells
    old_cells = base["COMPONENTS"]
    new_cells = changed["COMPONENTS"]
    common = set(old_cells) & set(new_cells)
    other_master = sum(1 for name in common if old_cells[name][2] != new_cells[name][2])
    other_place = sum(1 for name in common if old_cells[name][3:] != new_cells[name][3:])
    lines.append(f"cells: {len(old_cells)} in the base, {len(new_cells)} in the stepping, "
                 f"{len(set(new_cells) - set(old_cells))} added, {len(set(old_cells) - set(new_cells))} removed, "
                 f"{other_master} of another master, {other_place} placed otherwise")

    # pins and supply nets
    for section, label in (("PINS", "pins"), ("SPECIALNETS", "supply nets")):
        differ = len(set(base[section]) ^ set(changed[section]))
        differ += sum(1 for name in set(base[section]) & set(changed[section])
                      if base[section][name] != changed[section][name])
        lines.append(f"{label}: {len(changed[section])}, {differ} differ")

    # signal nets that differ, with what each gained and lost
    nets = {}
    layer_nets = collections.defaultdict(set)
    segments = collections.defaultdict(lambda: [0, 0, 0, 0, 0, 0])
    via_counts = collections.defaultdict(lambda: [0, 0])
    all_old_vias = collections.Counter()
    all_new_vias = collections.Counter()
    for name in sorted(set(base["NETS"]) | set(changed["NETS"])):
        old = base["NETS"].get(name)
        new = changed["NETS"].get(name)
        if old == new:
            continue
        old_connections, old_wires, old_vias, old_patches = net_parts(old or [], via_defs, name)
        new_connections, new_wires, new_vias, new_patches = net_parts(new or [], via_defs, name)
        all_old_vias += old_vias
        all_new_vias += new_vias
        layers = set()
        added = by_layer(new_wires - old_wires)
        removed = by_layer(old_wires - new_wires)
        for layer in set(added) | set(removed):
            layers.add(layer)
            segments[layer][0] += sum(added[layer].values())
            segments[layer][1] += sum(removed[layer].values())
            segments[layer][2] += length(added[layer])
            segments[layer][3] += length(removed[layer])
        for (layer, *_), count in (new_patches - old_patches).items():
            layers.add(layer)
            segments[layer][4] += count
        for (layer, *_), count in (old_patches - new_patches).items():
            layers.add(layer)
            segments[layer][5] += count
        for (via, _), count in (new_vias - old_vias).items():
            layers.add(via)
            via_counts[via][0] += count
        for (via, _), count in (old_vias - new_vias).items():
            layers.add(via)
            via_counts[via][1] += count
        for layer in layers:
            layer_nets[layer].add(name)
        kind = "added" if old is None else "removed" if new is None else "changed"
        wire_change = {layer: (length(added.get(layer, {})), length(removed.get(layer, {})))
                       for layer in set(added) | set(removed)}
        routed = {layer: length(wires) for layer, wires in by_layer(new_wires).items()}
        via_total = collections.Counter(via for (via, _), count in new_vias.items() for _ in range(count))
        nets[name] = (kind, old_connections != new_connections,
                      sorted(layers, key=lambda layer: (layer in via_counts, len(layer), layer)), wire_change,
                      routed, via_total)

    def microns(value):
        return f"{value / units:.3f} um"

    reconnected = sum(1 for net in nets.values() if net[1])
    lines.append(f"nets: {len(base['NETS'])} in the base, {len(changed['NETS'])} in the stepping, {len(nets)} differ, "
                 f"{reconnected} of them in their connections, "
                 f"{sum(1 for name in nets if name in patch_nets)} of them named by the patch")
    for layer in sorted(segments, key=lambda layer: (len(layer), layer)):
        added, removed, added_length, removed_length, added_patches, removed_patches = segments[layer]
        lines.append(f"layer {layer}: {len(layer_nets[layer])} nets, {added} wire segments added, {removed} removed, "
                     f"{microns(added_length)} added, {microns(removed_length)} removed, "
                     f"{added_patches} patches added, {removed_patches} removed")

    # A via is counted once in each net that gains or loses it, and once by its place, as the GDS
    # comparison counts it. Where a moved pin's new net reaches the pin through the same via as its
    # old net did, the via leaves one net and joins the other but its place does not change.
    for via in sorted(via_counts):
        added, removed = via_counts[via]
        placed_added = sum((count for (name, _), count in (all_new_vias - all_old_vias).items() if name == via))
        placed_removed = sum((count for (name, _), count in (all_old_vias - all_new_vias).items() if name == via))
        lines.append(f"via {via}: {len(layer_nets[via])} nets, {added} added and {removed} removed in the nets, "
                     f"{placed_added} added and {placed_removed} removed by place")

    # route of each moved pin: wire that its new net gained and its old net lost
    sharing = collections.Counter(net for move in moves for net in move[2:])
    for instance, pin, source, target in moves:
        parts = []
        for net, sign, column in ((target, "+", 0), (source, "-", 1)):
            if net == "-" or net not in nets:
                continue
            change = nets[net][3]
            figures = ", ".join(f"{layer} {sign}{microns(change[layer][column])}" for layer in sorted(change)
                                if change[layer][column])
            shared = f" (shared by {sharing[net]} moves)" if sharing[net] > 1 else ""
            parts.append(f"{net}{shared} {figures or 'no wire'}")
        lines.append(f"move {instance} {pin}: {'; '.join(parts)}")

    for name, (kind, connections, layers, _, routed, via_total) in nets.items():
        marks = [kind] + (["in the patch"] if name in patch_nets else []) + (["connections"] if connections else [])
        lines.append(f"net {name} ({', '.join(marks)}): {' '.join(layers) or 'no routing change'}")
    # route of each changed net after the change: wire by layer and vias
    for name, (kind, connections, layers, _, routed, via_total) in nets.items():
        wire = ", ".join(f"{layer} {microns(routed[layer])}" for layer in sorted(routed, key=lambda layer: (len(layer), layer)))
        total = sum(routed.values())
        vias = ", ".join(f"{via} {via_total[via]}" for via in sorted(via_total))
        lines.append(f"route {name}: {microns(total)} ({wire or 'no wire'}); vias {vias or 'none'}")
    missing = sorted(patch_nets - set(nets))
    if missing:
        lines.append(f"nets of the patch that do not differ: {' '.join(missing)}")

    with open(args.report, "w") as handle:
        handle.write(f"# generated by scripts/eco_compare.py from {args.base} and {args.changed}\n")
        handle.write("\n".join(lines) + "\n")
    print("\n".join(f"eco_compare: {line}" for line in lines if not line.startswith(("net ", "route "))))


if __name__ == "__main__":
    main()
