#!/usr/bin/env python3
"""Per-layer XOR of two GDS files of the same block: for each layer and
datatype, the merged shapes of both and the area of their difference, so
that a metal-only change shows which layers it touched."""
import argparse
import re
import sys

import klayout.db as db


def layers_of(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((i, layout.get_info(i)) for i in layout.layer_indexes())}


def layer_names(tech):
    """Names of the routing and via layers from the kit's layer map in the
    KLayout technology file, lines such as 'M2 : 20/0'."""
    names = {}
    if tech:
        for name, layer, datatype in re.findall(r"\b([MV][0-9]) *: *([0-9]+)/([0-9]+)", open(tech).read()):
            names.setdefault((int(layer), int(datatype)), name)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--tech", help="KLayout technology file whose layer map names the layers")
    args = parser.parse_args()
    names = layer_names(args.tech)

    layouts = []
    for path in (args.base, args.changed):
        layout = db.Layout()
        try:
            layout.read(path)
        except Exception as error:
            print("FAIL gds_layer_diff: cannot read %s: %s" % (path, error))
            return 1
        if len(layout.top_cells()) != 1:
            print("FAIL gds_layer_diff: %s has %d top cells" % (path, len(layout.top_cells())))
            return 1
        layouts.append(layout)
    base, changed = layouts
    if base.dbu != changed.dbu:
        print("FAIL gds_layer_diff: database units differ")
        return 1

    base_layers = layers_of(base)
    changed_layers = layers_of(changed)
    print("%-10s %-5s %12s %12s %14s" % ("layer", "name", "base shapes", "differing", "area um2"))
    differing_layers = []
    for key in sorted(set(base_layers) | set(changed_layers)):
        regions = []
        for layout, layers in ((base, base_layers), (changed, changed_layers)):
            region = db.Region()
            if key in layers:
                region = db.Region(layout.top_cells()[0].begin_shapes_rec(layers[key]))
                region.merge()
            regions.append(region)
        difference = regions[0] ^ regions[1]
        area = difference.area() * base.dbu * base.dbu
        label = "%d/%d" % key
        print("%-10s %-5s %12d %12d %14.3f" % (label, names.get(key, ""), regions[0].count(), difference.count(), area))
        if not difference.is_empty():
            differing_layers.append(names.get(key, label))
    print("layers that differ: %s" % (" ".join(differing_layers) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
