#!/usr/bin/env python3
# Base-layer comparison of two GDS

import sys

import klayout.db as db

# Layers that a metal-only change may touch: V1, and M2 to M9 with their vias (GDS numbers of the kit's layer table)
CHANGEABLE = {20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95}


def base_layers(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes()) if info.layer not in CHANGEABLE}


def shapes(cell, index, recursive=False):
    region = db.Region(cell.begin_shapes_rec(index)) if recursive else db.Region(cell.shapes(index))
    texts = sorted(str(shape.text) for shape in cell.shapes(index).each() if shape.is_text()) if not recursive else []
    return region, texts


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_layers.py REVISION_A.gds STEPPING_B.gds")
    layouts = []
    for path in sys.argv[1:]:
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
        print(f"compare_layers: read {path}, {layout.cells()} cells")
    first, second = layouts
    if abs(first.dbu - second.dbu) > 1e-12:
        sys.exit(f"compare_layers: database units differ ({first.dbu} and {second.dbu}), FAIL")
    tops = [layout.top_cell() for layout in layouts]
    differences = []

    # Compare the top cells' instances: the same cells in the same places
    # Via cells of V1 and above may move, and the M1 of V1 vias is compared as merged shapes below.
    placements = []
    for top in tops:
        placements.append(sorted(f"{instance.cell.name} {instance.cplx_trans} {instance.size()}"
                                 for instance in top.each_inst() if not instance.cell.name.startswith("VIA")))
    missing = set(placements[0]) - set(placements[1])
    added = set(placements[1]) - set(placements[0])
    print(f"compare_layers: {len(placements[0])} and {len(placements[1])} placements in the top cells")
    for entry in sorted(missing)[:10]:
        differences.append(f"placement only in the first: {entry}")
    for entry in sorted(added)[:10]:
        differences.append(f"placement only in the second: {entry}")
    if len(missing) + len(added) > 20:
        differences.append(f"{len(missing)} placements only in the first, {len(added)} only in the second")

    # Compare each placed cell's own shapes on the base layers, the leaf cells included
    layers = [base_layers(layout) for layout in layouts]
    all_layers = sorted(set(layers[0]) | set(layers[1]))
    names = sorted({cell.name for cell in first.each_cell()} | {cell.name for cell in second.each_cell()})
    checked_cells = 0
    for name in names:
        cells = [layout.cell(name) for layout in layouts]
        if any(cell is None for cell in cells):
            differences.append(f"cell {name} is in one layout only")
            continue
        is_top = cells[0].cell_index() == tops[0].cell_index()
        checked_cells += 1
        for key in all_layers:
            if key not in layers[0] or key not in layers[1]:
                counts = [cell.shapes(layers[n][key]).size() if key in layers[n] else 0
                          for n, cell in enumerate(cells)]
                if any(counts):
                    differences.append(f"cell {name} layer {key[0]}/{key[1]}: in one layout only ({counts})")
                continue
            region_a, texts_a = shapes(cells[0], layers[0][key])
            region_b, texts_b = shapes(cells[1], layers[1][key])
            xor = region_a ^ region_b
            if not xor.is_empty() or texts_a != texts_b:
                where = "top cell" if is_top else f"cell {name}"
                differences.append(f"{where} layer {key[0]}/{key[1]}: {xor.count()} differing polygons, "
                                   f"{len(texts_a)} and {len(texts_b)} labels")
    print(f"compare_layers: {checked_cells} cells compared on {len(all_layers)} base layers "
          f"(every layer but V1 and M2 to M9 with their vias)")

    # Compare the merged shapes of every layer that a via cell holds besides V1 and above, over the whole layout
    via_layers = set()
    for layout, layer_map in zip(layouts, layers):
        for cell in layout.each_cell():
            if cell.name.startswith("VIA"):
                via_layers |= {key for key, index in layer_map.items() if not cell.shapes(index).is_empty()}
    store = db.DeepShapeStore()
    for key in sorted(via_layers):
        if key not in layers[0] or key not in layers[1]:
            differences.append(f"via layer {key[0]}/{key[1]} is in one layout only")
            continue
        merged = [db.Region(top.begin_shapes_rec(layer_map[key]), store) for top, layer_map in zip(tops, layers)]
        xor = merged[0] ^ merged[1]
        count = xor.count()
        print(f"compare_layers: layer {key[0]}/{key[1]} over the whole layout, {count} differing polygons")
        if count:
            box = xor.bbox()
            differences.append(f"layer {key[0]}/{key[1]}: {count} differing polygons within {box}")

    for line in differences[:40]:
        print(f"compare_layers: {line}")
    if differences:
        print(f"compare_layers: {len(differences)} differences below V1, FAIL")
        sys.exit(1)
    print("compare_layers: PASS, no difference below V1")


if __name__ == "__main__":
    main()
