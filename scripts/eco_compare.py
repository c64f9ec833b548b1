#!/usr/bin/env python3
import argparse
import collections
import re
import sys

SECTIONS = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")


def read_def(path):
    sections = {}
    current = None
    declared = {}
    entry = []
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"eco_compare: {error}")
    with handle:
        for line in handle:
            stripped = line.strip()
            if current is None:
                match = re.match(r"^(COMPONENTS|NETS|SPECIALNETS|PINS)\s+(\d+)\s*;", stripped)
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
                    sys.exit(f"eco_compare: {path}: cannot read an entry of {current}: {' '.join(words[:6])}")
                sections[current][words[1]] = words
    for section in SECTIONS:
        if section not in sections:
            sys.exit(f"eco_compare: {path} has no {section} section")
        if len(sections[section]) != declared[section]:
            sys.exit(f"eco_compare: {path}: {len(sections[section])} entries in {section}, "
                     f"which declares {declared[section]}")
    return sections


def net_parts(words):
    # connections, then wire segments by layer and vias by name, each as a count of equal segments
    text = " ".join(words)
    head, _, routed = text.partition("+ ROUTED")
    connections = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", head)))
    wires = collections.Counter()
    vias = collections.Counter()
    for segment in re.split(r"\bNEW\b", routed):
        words = segment.split(";")[0].split()
        if not words:
            continue
        if words[-1] == ")":
            wires[words[0], " ".join(words)] += 1
        else:
            vias[words[-1], " ".join(words)] += 1
    return connections, wires, vias


def main():
    parser = argparse.ArgumentParser(description="cells, nets and layers that differ between a base DEF and a changed one")
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--patch", help="patch whose nets the report marks")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    patch_nets = set()
    if args.patch:
        try:
            with open(args.patch) as handle:
                for line in handle:
                    words = line.split()
                    if words and not words[0].startswith("#"):
                        if len(words) != 4:
                            sys.exit(f"eco_compare: cannot read '{line.strip()}' in {args.patch}")
                        patch_nets.update(net for net in words[2:] if net != "-")
        except OSError as error:
            sys.exit(f"eco_compare: {error}")

    base = read_def(args.base)
    changed = read_def(args.changed)
    lines = []

    # cells
    old_cells = base["COMPONENTS"]
    new_cells = changed["COMPONENTS"]
    common = set(old_cells) & set(new_cells)
    other_master = sum(1 for name in common if old_cells[name][2] != new_cells[name][2])
    other_place = sum(1 for name in common if old_cells[name][3:] != new_cells[name][3:])
    lines.append(f"cells: {len(old_cells)} in the base, {len(new_cells)} changed, "
                 f"{len(set(new_cells) - set(old_cells))} added, {len(set(old_cells) - set(new_cells))} removed, "
                 f"{other_master} of another master, {other_place} placed otherwise")

    # pins and supply nets
    for section, label in (("PINS", "pins"), ("SPECIALNETS", "supply nets")):
        differ = len(set(base[section]) ^ set(changed[section]))
        differ += sum(1 for name in set(base[section]) & set(changed[section])
                      if base[section][name] != changed[section][name])
        lines.append(f"{label}: {len(changed[section])}, {differ} differ")

    # signal nets
    nets = {}
    layer_nets = collections.defaultdict(set)
    layer_segments = collections.defaultdict(lambda: [0, 0])
    via_names = set()
    for name in sorted(set(base["NETS"]) | set(changed["NETS"])):
        old = base["NETS"].get(name)
        new = changed["NETS"].get(name)
        if old == new:
            continue
        old_connections, old_wires, old_vias = net_parts(old or [])
        new_connections, new_wires, new_vias = net_parts(new or [])
        layers = set()
        via_names.update(via for via, _ in old_vias + new_vias)
        for old_parts, new_parts in ((old_wires, new_wires), (old_vias, new_vias)):
            for (layer, _), count in (new_parts - old_parts).items():
                layers.add(layer)
                layer_segments[layer][0] += count
            for (layer, _), count in (old_parts - new_parts).items():
                layers.add(layer)
                layer_segments[layer][1] += count
        for layer in layers:
            layer_nets[layer].add(name)
        kind = "added" if old is None else "removed" if new is None else "changed"
        nets[name] = (kind, old_connections != new_connections, sorted(layers, key=lambda layer: (len(layer), layer)))

    reconnected = sum(1 for kind, connections, layers in nets.values() if connections)
    lines.append(f"nets: {len(base['NETS'])} in the base, {len(changed['NETS'])} changed, {len(nets)} differ, "
                 f"{reconnected} of them in their connections, "
                 f"{sum(1 for name in nets if name in patch_nets)} of them named by the patch")
    for layer in sorted(layer_nets, key=lambda layer: (layer in via_names, len(layer), layer)):
        added, removed = layer_segments[layer]
        kind, things = ("via", "vias") if layer in via_names else ("layer", "wire segments")
        lines.append(f"{kind} {layer}: {len(layer_nets[layer])} nets, {added} {things} added, {removed} removed")
    for name, (kind, connections, layers) in nets.items():
        marks = [kind] + (["in the patch"] if name in patch_nets else []) + (["connections"] if connections else [])
        lines.append(f"net {name} ({', '.join(marks)}): {' '.join(layers) or 'no routing change'}")
    missing = sorted(patch_nets - set(nets))
    if missing:
        lines.append(f"nets of the patch that do not differ: {' '.join(missing)}")

    with open(args.report, "w") as handle:
        handle.write(f"# generated by scripts/eco_compare.py from {args.base} and {args.changed}\n")
        handle.write("\n".join(lines) + "\n")
    print("\n".join(f"eco_compare: {line}" for line in lines if not line.startswith("net ")))


if __name__ == "__main__":
    main()
