#!/usr/bin/env python3
# GDS layers changed by an ECO
#
# Usage: layer_diff.py BASE.gds ECO.gds LAYER_PROPERTIES REPORT
#
# Compares the two layouts layer by layer: the shapes of the top cells by
# an exclusive OR of their regions, and the placed cells by name and place,
# which stand for every layer that their cells draw. Prints a table of the
# layers that differ. It measures and judges nothing.

import collections
import re
import sys

import klayout.db as db


def log(text):
    print("layer_diff: " + text, flush=True)


def layer_names(path):
    names = {}
    text = open(path).read()
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<@]*)", text):
        layer, datatype = source.split("/")
        names[(int(layer), int(datatype))] = " ".join(name.split("/", 1)[-1].split()[1:]) or name.strip()
    return names


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit("layer_diff: %s has %d top cells" % (path, len(tops)))
    log("%s: top cell %s, %d layers, %d cells" % (path, tops[0].name, layout.layers(), layout.cells()))
    return layout, tops[0]


def placed_cells(layout, top):
    placed = collections.Counter()
    for instance in top.each_inst():
        placed[(instance.cell.name, str(instance.cplx_trans))] += instance.size()
    return placed


def main():
    if len(sys.argv) != 5:
        raise SystemExit("usage: layer_diff.py BASE.gds ECO.gds LAYER_PROPERTIES REPORT")
    base_path, eco_path, properties, report = sys.argv[1:5]
    names = layer_names(properties)
    base, base_top = read(base_path)
    eco, eco_top = read(eco_path)

    # Compare the placed cells
    # The router's vias are placed cells of their own, so a via cell that
    # differs counts for its layers as a wire does. Any other cell that
    # differs counts for every layer that it draws.
    base_cells = placed_cells(base, base_top)
    eco_cells = placed_cells(eco, eco_top)
    moved = (base_cells - eco_cells) + (eco_cells - base_cells)
    via_counts = collections.Counter()
    cell_layers = set()
    other_cells = 0
    for (name, _), count in moved.items():
        via = re.match(r"(?i)via", name) is not None
        if not via:
            other_cells += count
        for layout in (base, eco):
            cell = layout.cell(name)
            if cell is None:
                continue
            for index in layout.layer_indexes():
                if not cell.bbox_per_layer(index).empty():
                    info = layout.get_info(index)
                    if via:
                        via_counts[(info.layer, info.datatype)] += count
                    else:
                        cell_layers.add((info.layer, info.datatype))
            break
    log("%d placed vias and %d other placed cells differ in name or place" % (sum(moved.values()) - other_cells, other_cells))

    # Compare the top cells' own shapes layer by layer
    keys = set()
    for layout in (base, eco):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    rows = []
    for key in sorted(keys):
        own = [db.Region(), db.Region()]
        for slot, (layout, top) in enumerate(((base, base_top), (eco, eco_top))):
            index = layout.find_layer(db.LayerInfo(*key))
            if index is not None:
                own[slot].insert(top.shapes(index))
        difference = own[0] ^ own[1]
        area = difference.area() / 1e6
        vias = via_counts[key]
        in_cells = key in cell_layers
        if difference.is_empty() and not vias and not in_cells:
            continue
        rows.append((key, names.get(key, "?"), area, vias, in_cells))

    with open(report, "w") as handle:
        handle.write("viu GDS layers that differ between %s and %s\n\n" % (base_path, eco_path))
        handle.write("%-10s %-22s %14s %10s  %s\n" % ("layer", "name", "XOR area um2", "vias", "other cells"))
        for (layer, datatype), name, area, vias, in_cells in rows:
            handle.write("%-10s %-22s %14.4f %10d  %s\n" % ("%d/%d" % (layer, datatype), name, area, vias,
                                                           "differ" if in_cells else "same"))
        handle.write("\n%d layers differ, %d placed cells other than vias differ in name or place\n" % (len(rows), other_cells))
    for (layer, datatype), name, area, vias, in_cells in rows:
        log("%d/%d %s differs: %.4f um2 of wires, %d vias%s" % (layer, datatype, name, area, vias,
                                                                ", and other placed cells" if in_cells else ""))
    log("%d layers differ; report in %s" % (len(rows), report))


if __name__ == "__main__":
    main()
