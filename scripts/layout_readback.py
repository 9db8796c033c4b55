import argparse
import bisect
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db


def read_lef(path):
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    obstructions = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "OBS":
            obstructions = defaultdict(list)
        elif obstructions is not None:
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                obstructions[layer].append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END":
                break
        elif words[0] == "MACRO" and macro is None:
            macro = words[1]
        elif words[0] == "SIZE" and pin is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = ["SIGNAL", []]
        elif pin and words[:2] == ["END", pin]:
            pin = None
        elif pin and words[0] == "USE":
            pins[pin][0] = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT":
            pins[pin][1].append((layer, tuple(round(float(value), 4) for value in words[1:5])))
    if macro is None or size is None or obstructions is None:
        raise SystemExit("%s: no MACRO with a SIZE and obstructions" % path)
    return macro, size, pins, obstructions


def blocked_tracks(path, obstructions, pins):
    # a reserved track is blocked where an obstruction or a pin comes nearer
    # to its centre than half its width and the spacing
    bands = defaultdict(list)
    for line in open(path):
        layer, direction, centre, width, spacing = line.split()
        reach = float(width) / 2 + float(spacing)
        bands[layer].append((float(centre) - reach, float(centre) + reach, direction))
    if not bands:
        raise SystemExit("%s: no reserved tracks" % path)
    shapes = defaultdict(list, {layer: list(boxes) for layer, boxes in obstructions.items()})
    for use, pin_shapes in pins.values():
        for layer, box in pin_shapes:
            shapes[layer].append(box)
    blocked = {}
    for layer, found in bands.items():
        found.sort()
        lows = [band[0] for band in found]
        hit = set()
        for box in shapes[layer]:
            low, high = (box[1], box[3]) if found[0][2] == "HORIZONTAL" else (box[0], box[2])
            index = max(bisect.bisect_left(lows, low) - 1, 0)
            while index < len(found) and found[index][0] < high - 1e-6:
                if found[index][1] > low + 1e-6:
                    hit.add(index)
                index += 1
        blocked[layer] = len(hit)
    return {layer: len(found) for layer, found in bands.items()}, blocked


def layer_names(technology):
    text = open(technology).read()
    names = {}
    for name, purpose, layer, datatype in re.findall(r"'(M\d+)(\.PIN|\.LABEL)? : (\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name + purpose
    return names


def read_gds(path, names):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    scale = layout.dbu
    boxes = defaultdict(list)
    labels = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = names.get((info.layer, info.datatype))
        for shape in top.shapes(index).each():
            if shape.is_text() and name and name.endswith(".LABEL"):
                labels.append((shape.text_string, name[:-6], shape.text_pos.x * scale, shape.text_pos.y * scale))
            elif shape.is_box() and name and name.endswith(".PIN"):
                box = shape.box
                boxes[name[:-4]].append(tuple(round(value * scale, 4) for value in (box.left, box.bottom, box.right, box.top)))
    outline = layout.layer(235, 0)
    die = top.bbox_per_layer(outline)
    return top.name, (die.width() * scale, die.height() * scale), boxes, labels


def edge(box, size):
    x0, y0, x1, y1 = box
    sides = {"west": x0 <= 0, "south": y0 <= 0, "east": x1 >= size[0], "north": y1 >= size[1]}
    found = [side for side, touches in sides.items() if touches]
    return found[0] if len(found) == 1 else "inside" if not found else "corner"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tracks", required=True)
    parser.add_argument("--tech", required=True)
    args = parser.parse_args()

    macro, lef_size, pins, obstructions = read_lef(args.lef)
    top, gds_size, gds_boxes, labels = read_gds(args.gds, layer_names(args.tech))
    faults = []
    if macro != top:
        faults.append("LEF macro %s, GDS top cell %s" % (macro, top))
    if any(abs(a - b) > 0.001 for a, b in zip(lef_size, gds_size)):
        faults.append("LEF size %.3f x %.3f, GDS outline %.3f x %.3f" % (lef_size + gds_size))

    # every signal pin's label in the GDS, on the LEF's layer and inside its shape
    labelled = defaultdict(list)
    for name, layer, x, y in labels:
        labelled[name].append((layer, x, y))
    table = Counter()
    for name, (use, shapes) in sorted(pins.items()):
        if use in ("POWER", "GROUND"):
            continue
        for layer, box in shapes:
            table[(edge(box, lef_size), layer)] += 1
            inside = [found for found in labelled.get(name, []) if found[0] == layer
                      and box[0] <= found[1] <= box[2] and box[1] <= found[2] <= box[3]]
            if box not in gds_boxes.get(layer, []) or not inside:
                faults.append("pin %s: LEF %s %s has no GDS pin and label there" % (name, layer, box))
    missing = sorted(set(labelled) - set(pins))
    if missing:
        faults.append("GDS labels without a LEF pin: %s" % ", ".join(missing[:10]))

    # supply pins: the same M9 straps, each label on a strap of its own net
    supply_lef = sorted({box for use, shapes in pins.values() if use in ("POWER", "GROUND") for layer, box in shapes if layer == "M9"})
    supply_gds = sorted(set(gds_boxes.get("M9", [])))
    if supply_lef != supply_gds:
        faults.append("M9 supply pins: %d LEF shapes, %d GDS shapes, not the same" % (len(supply_lef), len(supply_gds)))
    for net in ("VDD", "VSS"):
        straps = [box for layer, box in pins.get(net, ("", []))[1] if layer == "M9"]
        if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for layer, x, y in labelled.get(net, []) for box in straps):
            faults.append("%s: no GDS label on its LEF M9 pin" % net)

    # the reserved M6 and M7 tracks free of obstructions and pins
    listed, blocked = blocked_tracks(args.tracks, obstructions, pins)
    for layer in sorted(listed):
        if blocked[layer]:
            faults.append("%d of %d reserved %s tracks blocked in the LEF" % (blocked[layer], listed[layer], layer))

    print("LEF %s %.3f x %.3f um, GDS %s %.3f x %.3f um" % (macro, *lef_size, top, *gds_size))
    print("obstructions on %s" % ", ".join(sorted(obstructions)))
    print("reserved tracks open: %s" % ", ".join("%s %d of %d" % (layer, listed[layer] - blocked[layer], listed[layer]) for layer in sorted(listed)))
    print("%-8s %-6s %6s" % ("edge", "layer", "pins"))
    for (side, layer), count in sorted(table.items()):
        print("%-8s %-6s %6d" % (side, layer, count))
    for net in ("VDD", "VSS"):
        straps = [box for layer, box in pins.get(net, ("", []))[1] if layer == "M9" and box[3] - box[1] > 1]
        print("%s: %d M9 straps of %.2f um, x from %.2f to %.2f" % (net, len(straps), straps[0][2] - straps[0][0],
              min(box[0] for box in straps), max(box[0] for box in straps)) if straps else "%s: no M9 strap" % net)
    for fault in faults[:20]:
        print("fault: " + fault)
    print("%s layout_readback: %d signal pins, %d faults" % ("FAIL" if faults else "PASS", sum(table.values()), len(faults)))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
