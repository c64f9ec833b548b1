#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

# ASAP7's GDS numbers of the metal and via layers above the contacts, with their texts and pins;
# every other layer is a base layer
METAL = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9",
         21: "V1", 25: "V2", 35: "V3", 45: "V4", 55: "V5", 65: "V6", 75: "V7", 85: "V8", 95: "V9"}


def layers_of(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def main():
    parser = argparse.ArgumentParser(description="per-layer comparison of two GDS files of one block")
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--allowed", required=True, help="layers that may change, such as M1,M2,V1")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    allowed = set(args.allowed.split(","))
    unknown = allowed - set(METAL.values())
    if unknown:
        raise SystemExit(f"gds_layers: {', '.join(sorted(unknown))} are no metal or via layer")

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
    base_cells = {cell.name for cell in base.each_cell()}
    changed_cells = {cell.name for cell in changed.each_cell()}
    if base_cells != changed_cells:
        faults.append(f"cells differ: {sorted(base_cells ^ changed_cells)[:10]}")

    # instances of the top: cells of the kit and macros in the same places, and vias, which the
    # stream writes as cells of metal and cut shapes alone, counted by the layers that they hold
    def via_layers(layout, cell):
        layers = {layout.get_info(index).layer for index in layout.layer_indexes()
                  if not cell.bbox_per_layer(index).empty()}
        return sorted(METAL[layer] for layer in layers) if layers and layers <= set(METAL) else None

    def placements(layout):
        top = layout.cell(args.top)
        cells = {}
        vias = {}
        for inst in top.each_inst():
            cell = layout.cell(inst.cell_index)
            layers = via_layers(layout, cell)
            place = f"{cell.name} {inst.dcplx_trans} {inst.na} {inst.nb}"
            if layers is None:
                cells[place] = cells.get(place, 0) + 1
            else:
                vias.setdefault(" ".join(layers), {})
                vias[" ".join(layers)][place] = vias[" ".join(layers)].get(place, 0) + 1
        return cells, vias

    base_cells_placed, base_vias = placements(base)
    changed_cells_placed, changed_vias = placements(changed)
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
        if state == "changed" and not set(layers.split()) <= allowed:
            faults.append(f"vias on {layers} changed and may not")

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
    lines.append(f"gds_layers: {verdict} (every base layer equal; changes only on {','.join(sorted(allowed))})")
    with open(args.report, "w") as handle:
        handle.write(f"# generated by scripts/gds_layers.py from {args.base} and {args.changed}\n")
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
