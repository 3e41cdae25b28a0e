#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as kdb

from check_pins import InputError, read_lef


def load(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"top_gds: {path}: {error}")
    return layout


def main():
    parser = argparse.ArgumentParser(description="Copy the top's GDS once the partition cell in it equals the partition's GDS")
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--cell", required=True)
    parser.add_argument("--lef", required=True, help="the top's LEF, whose supply pins get labels")
    parser.add_argument("--layer-map", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    top = load(arguments.top)
    partition = load(arguments.partition)
    top_cells = top.top_cells()
    if len(top_cells) != 1:
        sys.exit(f"top_gds: {arguments.top} has {len(top_cells)} top cells")
    merged = top.cell(arguments.cell)
    own = partition.cell(arguments.cell)
    if merged is None or own is None:
        sys.exit(f"top_gds: {arguments.cell} is missing from {arguments.top if merged is None else arguments.partition}")
    placements = sum(1 for instance in top_cells[0].each_inst() if instance.cell_index == merged.cell_index())
    if placements == 0:
        sys.exit(f"top_gds: {top_cells[0].name} places no {arguments.cell}")

    # Cells are matched by name, so each standard cell in the partition is compared with its copy
    # in the top too. The merge reads each standard cell from the kit and again from the partition's
    # GDS, which doubles its shapes in the top: duplicates are ignored. Layers that only the top uses
    # are made empty in the partition's layout, so that shapes of the partition on them still count.
    for source, target in ((top, partition), (partition, top)):
        for index in source.layer_indexes():
            if target.find_layer(source.get_info(index)) is None:
                target.layer(source.get_info(index))
    difference = kdb.LayoutDiff()
    faults = []
    difference.on_cell_in_a_only(lambda cell: faults.append(f"cell {cell.name} only in the top's GDS"))
    difference.on_cell_in_b_only(lambda cell: faults.append(f"cell {cell.name} only in the partition's GDS"))
    equal = difference.compare(merged, own, kdb.LayoutDiff.Silent | kdb.LayoutDiff.IgnoreDuplicates, 0)
    if not equal:
        print(f"top_gds: {arguments.cell} in {arguments.top} differs from {arguments.partition}")
        for fault in faults[:10]:
            print(f"top_gds: {fault}")
        print("the top was finished with other partition views than those handed off: make pompeii_rf-finish")
        sys.exit(1)

    # SUPPLY LABELS
    # The top's supply pins are its top straps, which the flow's GDS does not label: each strap that the
    # LEF makes a pin gets a label of its net, once the GDS is found to have metal under it.
    try:
        _, _, pins = read_lef(arguments.lef)
        layers = {name: (int(number), int(datatype)) for name, number, datatype
                  in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", open(arguments.layer_map).read())}
    except (InputError, OSError) as error:
        sys.exit(f"top_gds: {error}")
    cell = top_cells[0]
    metal = {}
    labelled = set()
    for name, pin in pins.items():
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        label_layer = layers.get(f"{pin['shapes'][0][0]}.LABEL")
        if label_layer and any(shape.is_text() and shape.text_string == name
                               for shape in cell.shapes(top.layer(*label_layer)).each()):
            continue
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            if layer not in layers or f"{layer}.LABEL" not in layers:
                sys.exit(f"top_gds: {arguments.layer_map} maps no {layer} or {layer}.LABEL")
            box = kdb.Box(round(x0 / top.dbu), round(y0 / top.dbu), round(x1 / top.dbu), round(y1 / top.dbu))
            if layer not in metal:
                metal[layer] = kdb.Region(cell.begin_shapes_rec(top.layer(*layers[layer])))
            if (kdb.Region(box) - metal[layer]).area() > 0:
                sys.exit(f"top_gds: {name} pin {layer} {x0:g} {y0:g} {x1:g} {y1:g} of {arguments.lef} is not all metal in the GDS")
            cell.shapes(top.layer(*layers[f"{layer}.LABEL"])).insert(kdb.Text(name, kdb.Trans(box.center())))
        labelled.add(name)

    top.write(arguments.out)
    print(f"top_gds: {cell.name} places {placements} copies of {arguments.cell}, equal to {arguments.partition}; "
          f"labels added to the straps of {', '.join(sorted(labelled)) or 'no net'}; written to {arguments.out}")

if __name__ == "__main__":
    main()
