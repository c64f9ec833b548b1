#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db

# ASAP7's GDS numbers of the metal and via layers above the contacts, with their texts and pins;
# every other layer is a base layer
METAL = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9",
         21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6", 75: "V7", 85: "V8", 95: "V9"}
NUMBERS = {name: number for number, name in METAL.items()}


def read_pins(paths, layers):
    # signal pin rectangles of each cell on the given metal layers, in microns; supply pins are left
    # out, because a signal via that lands on a rail is no connection
    pins = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise SystemExit(f"gds_layers: {error}")
        macro = pin = layer = None
        use = "SIGNAL"
        shapes = []
        with handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin, use, layer, shapes = words[1], "SIGNAL", None, []
                elif words[0] == "USE" and pin:
                    use = words[1]
                elif words[0] == "LAYER" and pin:
                    layer = words[1]
                elif words[0] == "RECT" and pin and layer in layers:
                    try:
                        shapes.append((layer, [float(word) for word in words[1:5]]))
                    except ValueError:
                        raise SystemExit(f"gds_layers: {path}:{number}: cannot read '{line.strip()}'")
                elif words[0] == "POLYGON" and pin and layer in layers:
                    raise SystemExit(f"gds_layers: {path}:{number}: pin polygons are not read")
                elif words[0] == "END" and pin and words[1:] == [pin]:
                    if use not in ("POWER", "GROUND"):
                        for layer_name, box in shapes:
                            pins.setdefault(macro, []).append((pin, layer_name, box))
                    pin = layer = None
                elif words[0] == "END" and macro and words[1:] == [macro]:
                    macro = None
    return pins


def layers_of(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def main():
    parser = argparse.ArgumentParser(description="per-layer comparison of two GDS files of one block")
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--allowed", required=True, help="layers that may change, such as M1,M2,V1")
    parser.add_argument("--pin-layers", default="",
                        help="metal layers that may change only inside cell pins, under vias of the cut above, such as M1")
    parser.add_argument("--lef", nargs="*", default=[], help="cell LEFs whose pins --pin-layers reads")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    allowed = set(args.allowed.split(","))
    pin_layers = set(filter(None, args.pin_layers.split(",")))
    unknown = (allowed | pin_layers) - set(METAL.values())
    if unknown:
        raise SystemExit(f"gds_layers: {', '.join(sorted(unknown))} are no metal or via layer")
    if pin_layers & allowed:
        raise SystemExit(f"gds_layers: {', '.join(sorted(pin_layers & allowed))} both allowed and held to pins")
    if any(not re.fullmatch(r"M[1-8]", layer) for layer in pin_layers):
        raise SystemExit("gds_layers: only M1 to M8 can be held to pins")
    if pin_layers and not args.lef:
        raise SystemExit("gds_layers: --pin-layers needs the cell LEFs")
    cuts = {layer: f"V{layer[1:]}" for layer in pin_layers}
    pins = read_pins(args.lef, pin_layers)

    layouts = []
    for path in (args.base, args.changed):
        layout = db.Layout()
        layout.read(path)
        if layout.cell(args.top) is None:
            raise SystemExit(f"gds_layers: {path} has no cell {args.top}")
        layouts.append(layout)
    base, changed = layouts

    # the same cells in each
    lines = []
    faults = []
    # instances of the top: cells of the kit and macros in the same places, and vias, which the
    # stream writes as cells of metal and cut shapes alone, counted by the layers that they hold
    def via_layers(layout, cell):
        layers = {layout.get_info(index).layer for index in layout.layer_indexes()
                  if not cell.bbox_per_layer(index).empty()}
        return sorted(METAL[layer] for layer in layers) if layers and layers <= set(METAL) else None

    # a via cell that only one GDS holds must lie on the changed layers alone
    base_cells = {cell.name for cell in base.each_cell()}
    changed_cells = {cell.name for cell in changed.each_cell()}
    new_vias = []
    for name in sorted(base_cells ^ changed_cells):
        layout = changed if name in changed_cells else base
        layers = via_layers(layout, layout.cell(name))
        if layers is None or not set(layers) <= allowed:
            faults.append(f"cell {name} is only in the {'changed' if layout is changed else 'base'} GDS"
                          + ("" if layers is None else f", a via on {' '.join(layers)}"))
        else:
            new_vias.append(f"{name} ({' '.join(layers)}, {'added' if layout is changed else 'removed'})")
    if new_vias:
        lines.append(f"gds_layers: via cells in one GDS only, on changed layers: {', '.join(new_vias)}")

    def placements(layout):
        top = layout.cell(args.top)
        cells = {}
        vias = {}
        instances = {}
        for inst in top.each_inst():
            cell = layout.cell(inst.cell_index)
            layers = via_layers(layout, cell)
            place = f"{cell.name} {inst.dcplx_trans} {inst.na} {inst.nb}"
            if layers is None:
                cells[place] = cells.get(place, 0) + 1
            else:
                vias.setdefault(" ".join(layers), {})
                vias[" ".join(layers)][place] = vias[" ".join(layers)].get(place, 0) + 1
                instances[place] = inst
        return cells, vias, instances

    base_cells_placed, base_vias, base_instances = placements(base)
    changed_cells_placed, changed_vias, changed_instances = placements(changed)
    moved_vias = []
    cells_equal = base_cells_placed == changed_cells_placed
    lines.append(f"gds_layers: {sum(base_cells_placed.values())} cell instances in the top, "
                 f"{'all in the same places' if cells_equal else 'different'}")
    if not cells_equal:
        faults.append("the top's cell instances differ")
    for layers in sorted(set(base_vias) | set(changed_vias)):
        old = base_vias.get(layers, {})
        new = changed_vias.get(layers, {})
        added = sum(max(0, count - old.get(place, 0)) for place, count in new.items())
        removed = sum(max(0, count - new.get(place, 0)) for place, count in old.items())
        state = "changed" if added or removed else "equal"
        lines.append(f"gds_layers: vias on {layers}: {state}, {sum(new.values())} in all, {added} added, {removed} removed")
        if state != "changed" or set(layers.split()) <= allowed:
            continue
        held = set(layers.split()) & pin_layers
        if set(layers.split()) <= allowed | pin_layers and all(cuts[layer] in layers.split() for layer in held):
            moved_vias += [(changed, changed_instances[place], held) for place, count in new.items() if count > old.get(place, 0)]
            moved_vias += [(base, base_instances[place], held) for place, count in old.items() if count > new.get(place, 0)]
        else:
            faults.append(f"vias on {layers} changed and may not")

    # A via that is added or removed may change a pin layer only inside one signal pin of a cell that
    # it overlaps. The layer's mask, drawn flat with every cell and via, must then be the base's.
    def pin_regions(layout, box, layer):
        top = layout.cell(args.top)
        regions = []
        for inst in top.each_overlapping_inst(box):
            name = layout.cell(inst.cell_index).name
            for _, pin_layer, (left, bottom, right, top_edge) in pins.get(name, []):
                if pin_layer == layer:
                    rectangle = db.DBox(left, bottom, right, top_edge).to_itype(layout.dbu)
                    regions.append(db.Region(rectangle).transformed(inst.cplx_trans))
        return regions

    outside = []
    for layer in sorted(pin_layers):
        inside = 0
        checked = 0
        for layout, inst, held in moved_vias:
            if layer not in held:
                continue
            checked += 1
            if inst.is_regular_array():
                raise SystemExit(f"gds_layers: an array of vias on {layer} is not read")
            index = layout.find_layer(NUMBERS[layer], 0)
            cell = layout.cell(inst.cell_index)
            shape = db.Region(cell.begin_shapes_rec(index)).transformed(inst.cplx_trans)
            candidates = pin_regions(layout, shape.bbox(), layer)
            if any((shape - region).is_empty() for region in candidates):
                inside += 1
            else:
                centre = shape.bbox().center().to_dtype(layout.dbu)
                state = "added" if layout is changed else "removed"
                outside.append(f"{layer} of a via {state} at ({centre.x:.3f}, {centre.y:.3f}) lies outside every cell pin")
        lines.append(f"gds_layers: {layer} under {cuts[layer]}: {checked} vias added or removed, {inside} of them "
                     f"with their {layer} inside a cell pin")

        masks = []
        number = NUMBERS[layer]
        for layout in (base, changed):
            index = layout.find_layer(number, 0)
            region = db.Region(layout.cell(args.top).begin_shapes_rec(index)) if index is not None else db.Region()
            masks.append(region.merged())
        difference = masks[0] ^ masks[1]
        area = difference.area() * base.dbu * base.dbu
        lines.append(f"gds_layers: {number}/0 {layer} mask, drawn flat with cells and vias: {area:.4f} um2 differ")
        if area > 0:
            first = next(difference.each()).bbox().center().to_dtype(base.dbu)
            faults.append(f"{layer} changed outside the cell pins under new {cuts[layer]}, {area:.4f} um2 in "
                          f"{difference.count()} shapes, one at ({first.x:.3f}, {first.y:.3f})")
    faults += outside[:10]
    if len(outside) > 10:
        faults.append(f"{len(outside) - 10} more vias outside the cell pins")

    # the cells below the top, compared shape by shape on every layer
    base_layers = layers_of(base)
    changed_layers = layers_of(changed)
    keys = sorted(set(base_layers) | set(changed_layers))
    differing_cells = []
    for name in sorted(base_cells & changed_cells - {args.top}):
        for key in keys:
            shapes = []
            for layout, layers in ((base, base_layers), (changed, changed_layers)):
                cell = layout.cell(name)
                shapes.append(sorted(str(shape) for shape in cell.shapes(layers[key]).each()) if key in layers else [])
            if shapes[0] != shapes[1]:
                differing_cells.append(f"{name} {key[0]}/{key[1]}")
    if differing_cells:
        faults.append(f"cells below the top differ: {differing_cells[:10]}")
    lines.append(f"gds_layers: {len(base_cells & changed_cells) - 1} cells below the top, "
                 f"{len(differing_cells)} cell layers differ")

    # the top's own shapes, layer by layer
    for key in keys:
        name = METAL.get(key[0], "base")
        regions = []
        texts = []
        for layout, layers in ((base, base_layers), (changed, changed_layers)):
            top = layout.cell(args.top)
            if key in layers:
                regions.append(db.Region(top.shapes(layers[key])))
                texts.append(sorted(str(shape) for shape in top.shapes(layers[key]).each() if shape.is_text()))
            else:
                regions.append(db.Region())
                texts.append([])
        difference = regions[0] ^ regions[1]
        area = difference.area() * base.dbu * base.dbu
        removed = (regions[0] - regions[1]).area() * base.dbu * base.dbu
        added = (regions[1] - regions[0]).area() * base.dbu * base.dbu
        texts_differ = texts[0] != texts[1]
        state = "changed" if area > 0 or texts_differ else "equal"
        lines.append(f"gds_layers: {key[0]}/{key[1]} {name}: {state}, {area:.4f} um2 differ "
                     f"({added:.4f} added, {removed:.4f} removed){', texts differ' if texts_differ else ''}")
        if state == "changed" and (name == "base" or name not in allowed):
            faults.append(f"layer {key[0]}/{key[1]} ({name}) changed and may not")

    for fault in faults:
        lines.append(f"gds_layers: {fault}")
    verdict = "FAIL" if faults else "pass"
    held = f"; {','.join(sorted(pin_layers))} only inside cell pins" if pin_layers else ""
    lines.append(f"gds_layers: {verdict} (every base layer equal; changes only on {','.join(sorted(allowed))}{held})")
    with open(args.report, "w") as handle:
        handle.write(f"# generated by scripts/gds_layers.py from {args.base} and {args.changed}\n")
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
