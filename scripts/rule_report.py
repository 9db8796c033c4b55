#!/usr/bin/env python3
import argparse
import bisect
import re
import sys
from collections import defaultdict

CLOCK_PORTS = ("core_clk", "fabric_clk")
TRUNK_LAYERS = ("M6", "M7")
RESERVED_LAYERS = ("M6", "M7")
RESERVED_PERIOD = 4
PIN_ACCESS_UM = 0.5
PASS_THROUGH = re.compile(r"^(BUF|INV|CKINV|HB)")
CLOCK_GATE = re.compile(r"^ICG")


class InputError(Exception):
    pass


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        raise InputError("cannot read %s (%s)" % (path, error.strerror))


def section(text, name):
    match = re.search(r"^%s (\d+) ;\n(.*?)^END %s\b" % (name, name), text, re.S | re.M)
    return match.group(2) if match else None


def statements(body):
    return [s.strip() for s in re.split(r";\s*$", body, flags=re.M) if s.strip().startswith("-")]


def transform(box, location, orient, size):
    x1, y1, x2, y2 = box
    x, y = location
    width, height = size
    corners = []
    for px, py in ((x1, y1), (x2, y2)):
        corners.append({
            "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
            "W": (height - py, px), "E": (py, width - px), "FW": (py, px), "FE": (height - py, width - px),
        }[orient])
    return (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
            x + max(c[0] for c in corners), y + max(c[1] for c in corners))


class Lef:
    def __init__(self, paths, units):
        self.layers = {}
        self.order = []
        self.site = None
        self.vias = {}
        self.masters = {}
        scale = lambda value: round(float(value) * units)
        for path in paths:
            text = read(path)
            for match in re.finditer(r"^LAYER (\S+)\s*$(.*?)^END \1\b", text, re.S | re.M):
                body = match.group(2)
                if re.search(r"^\s*TYPE ROUTING", body, re.M):
                    direction = re.search(r"DIRECTION (\w+)", body).group(1)
                    width = scale(re.search(r"^\s*WIDTH ([\d.]+)", body, re.M).group(1))
                    self.layers[match.group(1)] = (direction, width)
                    self.order.append(match.group(1))
            for match in re.finditer(r"^SITE (\S+)\s*$(.*?)^END \1\b", text, re.S | re.M):
                if re.search(r"CLASS CORE", match.group(2)):
                    self.site = scale(re.search(r"SIZE ([\d.]+) BY", match.group(2)).group(1))
            for match in re.finditer(r"^VIA (\S+).*?$(.*?)^END \1\b", text, re.S | re.M):
                self.vias[match.group(1)] = self.shapes(match.group(2), scale)
            for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\b", text, re.S | re.M):
                body = match.group(2)
                size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
                kind = re.search(r"^\s*CLASS ([\w ]+?)\s*;", body, re.M)
                pins = {}
                for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\b", body, re.S | re.M):
                    direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                    pins[pin.group(1)] = (direction.group(1) if direction else "INPUT", self.shapes(pin.group(2), scale))
                self.masters[match.group(1)] = {
                    "size": (scale(size.group(1)), scale(size.group(2))),
                    "class": kind.group(1) if kind else "",
                    "pins": pins,
                }

    @staticmethod
    def shapes(body, scale):
        found = []
        layer = None
        for line in body.splitlines():
            named = re.match(r"\s*LAYER (\S+)", line)
            if named:
                layer = named.group(1)
            rect = re.match(r"\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", line)
            if rect and layer:
                found.append((layer, tuple(scale(v) for v in rect.groups())))
        return found


class Design:
    def __init__(self, path, lef_paths):
        text = read(path)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not units:
            raise InputError("no UNITS in %s" % path)
        self.units = int(units.group(1))
        self.lef = Lef(lef_paths, self.units)
        for name in RESERVED_LAYERS + TRUNK_LAYERS:
            if name not in self.lef.layers:
                raise InputError("no routing layer %s in the LEFs" % name)

        self.rows = sorted({int(m.group(1)) for m in re.finditer(r"^ROW \S+ \S+ -?\d+ (-?\d+) ", text, re.M)})
        row_x = [int(m.group(1)) for m in re.finditer(r"^ROW \S+ \S+ (-?\d+) -?\d+ ", text, re.M)]
        if not self.rows:
            raise InputError("no ROW in %s" % path)
        self.core_origin = (min(row_x), self.rows[0])
        self.tracks = defaultdict(set)
        for m in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER ([^;]+);", text, re.M):
            for layer in m.group(5).split():
                start, count, step = int(m.group(2)), int(m.group(3)), int(m.group(4))
                self.tracks[(layer, m.group(1))].update(start + i * step for i in range(count))

        self.def_vias = {}
        for entry in statements(section(text, "VIAS") or ""):
            name = entry.split()[1]
            self.def_vias[name] = self.generated_via(entry)
        self.ndr_widths = {}
        for entry in statements(section(text, "NONDEFAULTRULES") or ""):
            name = entry.split()[1]
            self.ndr_widths[name] = {m.group(1): int(m.group(2)) for m in re.finditer(r"\+ LAYER (\S+) WIDTH (\d+)", entry)}

        body = section(text, "COMPONENTS")
        if body is None:
            raise InputError("no COMPONENTS section in %s" % path)
        self.components = {}
        for entry in statements(body):
            fields = entry.split()
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
            if fields[2] not in self.lef.masters:
                raise InputError("master %s is in no LEF" % fields[2])
            self.components[fields[1]] = (fields[2], (int(placed.group(1)), int(placed.group(2))), placed.group(3)) if placed else (fields[2], None, None)

        self.pins = {}
        for entry in statements(section(text, "PINS") or ""):
            name = entry.split()[1]
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
            shapes = []
            if placed:
                location = (int(placed.group(1)), int(placed.group(2)))
                for layer, *box in re.findall(r"\+ LAYER (\S+)(?: [^(]*)?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                    shapes.append((layer, transform(tuple(int(v) for v in box), location, placed.group(3), (0, 0))))
            self.pins[name] = shapes

        body = section(text, "NETS")
        if body is None:
            raise InputError("no NETS section in %s" % path)
        self.nets = {}
        self.driven = {}
        for entry in statements(body):
            head, plus, routing = entry.partition("+")
            name = head.split()[1]
            connections = re.findall(r"\( (\S+) (\S+) \)", head)
            ndr = re.search(r"\+ NONDEFAULTRULE (\S+)", entry)
            self.nets[name] = {
                "connections": connections,
                "routing": plus + routing,
                "ndr": ndr.group(1) if ndr else None,
            }
            for component, pin in connections:
                if component == "PIN":
                    continue
                master = self.components[component][0]
                direction = self.lef.masters[master]["pins"].get(pin, ("INPUT", []))[0]
                if direction == "OUTPUT":
                    self.driven[component] = name
        self.special = section(text, "SPECIALNETS") or ""
        self.blockages = section(text, "BLOCKAGES") or ""

    def generated_via(self, entry):
        rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        if rects:
            return [(layer, tuple(int(v) for v in box)) for layer, *box in rects]
        numbers = lambda key, count: [int(v) for v in re.search(r"\+ %s%s" % (key, r" (-?\d+)" * count), entry).groups()] \
            if re.search(r"\+ %s " % key, entry) else None
        cut = numbers("CUTSIZE", 2)
        layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", entry)
        if not cut or not layers:
            raise InputError("via %s has neither rectangles nor a rule" % entry.split()[1])
        spacing = numbers("CUTSPACING", 2) or [0, 0]
        enclosure = numbers("ENCLOSURE", 4) or [0, 0, 0, 0]
        rows, columns = numbers("ROWCOL", 2) or [1, 1]
        origin = numbers("ORIGIN", 2) or [0, 0]
        offset = numbers("OFFSET", 4) or [0, 0, 0, 0]
        width = columns * cut[0] + (columns - 1) * spacing[0]
        height = rows * cut[1] + (rows - 1) * spacing[1]
        shapes = []
        for layer, (ex, ey), (dx, dy) in ((layers.group(1), enclosure[0:2], offset[0:2]), (layers.group(2), enclosure[2:4], offset[2:4])):
            x = origin[0] + dx
            y = origin[1] + dy
            shapes.append((layer, (x - width // 2 - ex, y - height // 2 - ey, x + width // 2 + ex, y + height // 2 + ey)))
        return shapes

    def via_shapes(self, name, x, y):
        shapes = self.def_vias.get(name)
        if shapes is None:
            shapes = self.lef.vias.get(name)
        if shapes is None:
            raise InputError("via %s is defined nowhere" % name)
        return [(layer, (x + a, y + b, x + c, y + d)) for layer, (a, b, c, d) in shapes]

    def wire_shapes(self, routing, default_width, special):
        shapes = []
        tokens = routing.replace("(", " ( ").replace(")", " ) ").split()
        i = 0
        layer = None
        width = None
        point = None
        while i < len(tokens):
            token = tokens[i]
            if token in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW"):
                i += 1
                if token == "SHIELD":
                    i += 1
                layer = tokens[i]
                point = None
                if special:
                    i += 1
                    width = int(tokens[i])
                else:
                    width = default_width(layer)
                i += 1
                continue
            if token == "(":
                close = tokens.index(")", i)
                values = tokens[i + 1:close]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                if point is not None and layer is not None:
                    half = width // 2
                    extension = 0 if special else half
                    if len(values) > 2:
                        extension = int(values[2])
                    x1, x2 = sorted((point[0], x))
                    y1, y2 = sorted((point[1], y))
                    if y1 == y2:
                        shapes.append((layer, (x1 - extension, y1 - half, x2 + extension, y2 + half), False))
                    else:
                        shapes.append((layer, (x1 - half, y1 - extension, x2 + half, y2 + extension), False))
                point = (x, y)
                i = close + 1
                continue
            if token == "RECT" and point is not None:
                a, b, c, d = (int(v) for v in tokens[i + 2:i + 6])
                shapes.append((layer, (point[0] + a, point[1] + b, point[0] + c, point[1] + d), False))
                i += 7
                continue
            if token in ("MASK", "STYLE", "TAPERRULE", "SHAPE"):
                i += 2
                continue
            if token == "VIRTUAL":
                i += 1
                continue
            if token == "DO":
                raise InputError("arrays of vias (DO) are not read")
            if token in ("+", "TAPER", "USE", "CLOCK", "SIGNAL", "POWER", "GROUND", "SOURCE", "NETLIST", "TIMING", "DIST", "USER", "TEST") \
                    or token.startswith("ORIENT"):
                i += 1
                continue
            if point is not None and re.match(r"^[A-Za-z_]\w*$", token) and (token in self.def_vias or token in self.lef.vias):
                for via_layer, box in self.via_shapes(token, *point):
                    shapes.append((via_layer, box, True))
                i += 1
                if i < len(tokens) and tokens[i] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    i += 1
                continue
            if token in ("NONDEFAULTRULE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP", "FREQUENCY", "VOLTAGE"):
                i += 2
                continue
            raise InputError("unread routing word %s" % token)
        return shapes

    def pin_boxes(self, component, pin):
        master_name, location, orient = self.components[component]
        master = self.lef.masters[master_name]
        if location is None or pin not in master["pins"]:
            return []
        return [transform(box, location, orient, master["size"]) for _, box in master["pins"][pin][1]]


def reserved_centres(design, layer):
    direction = design.lef.layers[layer][0]
    axis, origin = ("Y", design.core_origin[1]) if direction == "HORIZONTAL" else ("X", design.core_origin[0])
    lines = sorted(t for t in design.tracks.get((layer, axis), ()) if t >= origin)
    if not lines:
        raise InputError("no %s tracks on %s" % (axis, layer))
    return lines[::RESERVED_PERIOD]


def blocked_centres(design, layer):
    width = design.lef.layers[layer][1]
    centres = set()
    for m in re.finditer(r"- LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", design.blockages, re.S):
        if m.group(1) != layer:
            continue
        x1, y1, x2, y2 = (int(v) for v in m.groups()[1:])
        if y2 - y1 == width:
            centres.add((y1 + y2) // 2)
        elif x2 - x1 == width:
            centres.add((x1 + x2) // 2)
    return centres


def trunk_wiring(design, details):
    pending = [net for net, data in design.nets.items() if any(("PIN", port) in data["connections"] for port in CLOCK_PORTS)]
    if len(pending) != len(CLOCK_PORTS):
        raise InputError("no net on each of the clock ports %s" % ", ".join(CLOCK_PORTS))

    # buffers, inverters and clock gates pass the clock on; a net with any other load is a leaf
    tree = {}
    while pending:
        net = pending.pop()
        if net in tree:
            continue
        sinks = 0
        for component, pin in design.nets[net]["connections"]:
            if component == "PIN":
                continue
            master = design.components[component][0]
            direction = design.lef.masters[master]["pins"].get(pin, ("INPUT", []))[0]
            if direction == "OUTPUT":
                continue
            if PASS_THROUGH.match(master) or (CLOCK_GATE.match(master) and pin == "CLK"):
                if component in design.driven:
                    pending.append(design.driven[component])
            else:
                sinks += 1
        tree[net] = sinks
    trunks = [net for net, sinks in tree.items() if sinks == 0]
    lower = set(design.lef.order[:design.lef.order.index(TRUNK_LAYERS[0])])

    reach = PIN_ACCESS_UM * design.units
    segments = 0
    length = 0
    routed = 0
    for net in sorted(trunks):
        pins = []
        for component, pin in design.nets[net]["connections"]:
            if component == "PIN":
                pins += [box for _, box in design.pins.get(pin, [])]
            else:
                pins += design.pin_boxes(component, pin)
        widths = design.ndr_widths.get(design.nets[net]["ndr"], {})
        shapes = design.wire_shapes(design.nets[net]["routing"], lambda layer: widths.get(layer, design.lef.layers.get(layer, (None, 0))[1]), False)
        routed += bool(shapes)
        for layer, box, via in shapes:
            if via or layer not in lower:
                continue
            near = any(box[0] >= p[0] - reach and box[1] >= p[1] - reach and box[2] <= p[2] + reach and box[3] <= p[3] + reach for p in pins)
            if near:
                continue
            segments += 1
            length += max(box[2] - box[0], box[3] - box[1])
            details.append("trunk %s: %s wire (%d %d) (%d %d) beyond pin access" % (net, layer, *box))
    return segments, length / design.units, len(trunks), routed


def padding(design, padded, details):
    if not design.lef.site:
        raise InputError("no core site in the LEFs")

    # fillers and decaps may take the padding sites; everything else counts as a neighbour
    by_row = defaultdict(list)
    boxes = {}
    for name, (master_name, location, orient) in design.components.items():
        master = design.lef.masters[master_name]
        if location is None or master["class"].startswith("CORE SPACER"):
            continue
        box = transform((0, 0) + master["size"], location, orient, master["size"])
        boxes[name] = box
        index = bisect.bisect_left(design.rows, box[1])
        while index < len(design.rows) and design.rows[index] < box[3]:
            by_row[design.rows[index]].append((box[0], box[2], name))
            index += 1
    starts = {}
    for row, cells in by_row.items():
        cells.sort()
        starts[row] = [cell[0] for cell in cells]

    listed = 0
    count = 0
    for name, (master_name, location, orient) in design.components.items():
        if master_name not in padded or name not in boxes:
            continue
        listed += 1
        x1, y1, x2, y2 = boxes[name]
        low, high = x1 - design.lef.site, x2 + design.lef.site
        neighbours = set()
        index = bisect.bisect_left(design.rows, y1)
        while index < len(design.rows) and design.rows[index] < y2:
            row = design.rows[index]
            end = bisect.bisect_left(starts[row], high)
            for left, right, other in by_row[row][max(0, end - 64):end]:
                if other != name and right > low:
                    neighbours.add(other)
            index += 1
        if neighbours:
            count += 1
            details.append("padding %s (%s): %s within one site" % (name, master_name, ", ".join(sorted(neighbours))))
    return count, listed


def reserved_shapes(design, details):
    centres = {}
    for layer in RESERVED_LAYERS:
        centres[layer] = reserved_centres(design, layer)
        blocked = blocked_centres(design, layer)
        if blocked and blocked != set(centres[layer]):
            raise InputError("the reserved %s tracks (%d) differ from the DEF's blockages (%d)" % (layer, len(centres[layer]), len(blocked)))

    def on_reserved(layer, box):
        direction, width = design.lef.layers[layer]
        low, high = (box[1], box[3]) if direction == "HORIZONTAL" else (box[0], box[2])
        lines = centres[layer]
        index = bisect.bisect_left(lines, low - width)
        return any(low < c + width // 2 and high > c - width // 2 for c in lines[index:index + 4])

    shapes = {"wires and vias": [], "pins": [], "grid": []}
    for net, data in design.nets.items():
        widths = design.ndr_widths.get(data["ndr"], {})
        for layer, box, _ in design.wire_shapes(data["routing"], lambda layer: widths.get(layer, design.lef.layers.get(layer, (None, 0))[1]), False):
            shapes["wires and vias"].append((net, layer, box))
    for pin, boxes in design.pins.items():
        shapes["pins"] += [(pin, layer, box) for layer, box in boxes]
    for entry in statements(design.special):
        name = entry.split()[1]
        routing = entry[entry.find("+"):] if "+" in entry else ""
        body = re.sub(r"\+ (RECT|POLYGON) \S+( \( -?\d+ -?\d+ \))+", "", routing)
        body = re.sub(r"\+ SHAPE \w+", "", body)
        body = re.sub(r"\+ (USE|SOURCE|WEIGHT|FIXEDBUMP|VOLTAGE|ORIGINAL|PATTERN|ESTCAP) \S+", "", body)
        body = re.sub(r"\+ PROPERTY \S+ \S+", "", body)
        for layer, box, _ in design.wire_shapes(body, None, True):
            shapes["grid"].append((name, layer, box))
        for layer, *box in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", routing):
            shapes["grid"].append((name, layer, tuple(int(v) for v in box)))

    counts = {}
    for kind, found in shapes.items():
        counts[kind] = 0
        for owner, layer, box in found:
            if layer in centres and on_reserved(layer, box):
                counts[kind] += 1
                details.append("reserved track: %s %s of %s at (%d %d) (%d %d)" % (layer, kind, owner, *box))
    return counts, {layer: len(lines) for layer, lines in centres.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--padded", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    details = {"trunk": [], "padding": [], "reserved": []}
    try:
        padded = set(read(args.padded).split())
        if not padded:
            raise InputError("no masters in %s" % args.padded)
        design = Design(args.def_file, args.lef)
        segments, length, trunks, routed = trunk_wiring(design, details["trunk"])
        unpadded, listed = padding(design, padded, details["padding"])
        on_tracks, reserved = reserved_shapes(design, details["reserved"])
    except (InputError, KeyError, ValueError, AttributeError, IndexError) as error:
        print("FAIL rule_report: cannot run on %s (%s: %s)" % (args.def_file, type(error).__name__, error))
        return 1

    blocking = sum(on_tracks.values())
    lines = [
        "rule report of %s" % args.def_file,
        "",
        "%-44s %8s  %s" % ("rule", "count", "detail"),
        "%-44s %8d  %.2f um on %d trunk nets, %d of them routed" % ("clock trunk wiring below M6 beyond pin access", segments, length, trunks, routed),
        "%-44s %8d  of %d listed cells" % ("listed cells without padding", unpadded, listed),
        "%-44s %8d  %s; reserved tracks %s" % ("block shapes on reserved tracks", blocking,
            ", ".join("%s %d" % item for item in on_tracks.items()), ", ".join("%s %d" % item for item in reserved.items())),
    ]
    # the places of each rule, so that one rule's count cannot crowd out another's
    for places in details.values():
        if places:
            lines += [""] + places[:1000]
        if len(places) > 1000:
            lines.append("%d more" % (len(places) - 1000))
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    for line in lines[2:6]:
        print(line)
    if trunks == 0:
        print("FAIL rule_report: no clock trunk net in %s (no buffer tree yet)" % args.def_file)
        return 1
    if routed < trunks:
        print("FAIL rule_report: %d of %d clock trunk nets have no routing in %s" % (trunks - routed, trunks, args.def_file))
        return 1

    failed = segments + unpadded + blocking
    print("%s rule_report: trunk wiring %d, unpadded %d, reserved-track shapes %d (all must be 0); report in %s" % (
        "PASS" if failed == 0 else "FAIL", segments, unpadded, blocking, args.report))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
