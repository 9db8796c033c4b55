#!/usr/bin/env python3

import argparse
import glob
import os
import re
import sys

STREAM_UNITS = ("u_stream_buf0", "u_stream_buf1")
WEST_PORTS = re.compile(r"^(ahb_h\w+|core_clk|fabric_clk|core_rst_n|fabric_rst_n|scan_en|test_mode|scan_in|scan_out)(\[\d+\])?$")
VERTICAL_PIN_LAYERS = {"M3", "M5"}
HORIZONTAL_PIN_LAYERS = {"M4", "M6"}
RESERVED_LAYERS = {"M6", "M7"}
TOP_SIGNAL_LAYER = 7
CORE_CHAINS = 15
CHAIN_SPREAD = 3
UTILIZATION = (44.0, 49.0)
OUTLINE = (462.24, 117.72)
CORE_SHAPE = (3.9, 4.1)


def unescape(name):
    return name.replace("\\", "")


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else 0


class Lef:
    def __init__(self, paths):
        self.sizes = {}
        self.pins = {}
        self.first_pin_y = {}
        self.vias = {}
        for path in paths:
            text = open(path).read()
            for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
                name, body = macro.group(1), macro.group(2)
                size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
                if size:
                    self.sizes[name] = (float(size.group(1)), float(size.group(2)))
                directions = {}
                centres = []
                for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                    direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                    directions[pin.group(1)] = direction.group(1) if direction else "INPUT"
                    if "USE SIGNAL" in pin.group(2):
                        centres += [
                            (float(r.group(2)) + float(r.group(4))) / 2
                            for r in re.finditer(r"LAYER M4 ;\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin.group(2))
                        ]
                self.pins[name] = directions
                if centres:
                    self.first_pin_y[name] = min(centres)
            for via in re.finditer(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.S | re.M):
                shapes = []
                layer = None
                for line in via.group(2).splitlines():
                    found = re.match(r"\s*LAYER (\S+)", line)
                    if found:
                        layer = found.group(1)
                    rect = re.match(r"\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", line)
                    if rect and layer:
                        shapes.append((layer, [float(v) for v in rect.groups()]))
                self.vias[via.group(1)] = shapes


class Def:
    def __init__(self, path):
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(v) for v in die.groups()]
        self.rows = [
            (int(m.group(2)), int(m.group(3)), int(m.group(4)), int(m.group(5)))
            for m in re.finditer(r"^ROW \S+ (\S+) (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
        ]
        self.tracks = {}
        for m in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (.+?) ;", text, re.M):
            for layer in m.group(5).split():
                self.tracks.setdefault((layer, m.group(1)), []).append((int(m.group(2)), int(m.group(3)), int(m.group(4))))
        self.components = {}
        for m in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", self.section(text, "COMPONENTS"), re.S | re.M):
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", m.group(3))
            halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", m.group(3))
            self.components[unescape(m.group(1))] = {
                "master": m.group(2),
                "location": (int(placed.group(1)), int(placed.group(2))) if placed else None,
                "orient": placed.group(3) if placed else None,
                "halo": [int(v) for v in halo.groups()] if halo else None,
            }
        self.pins = {}
        for m in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", self.section(text, "PINS"), re.S | re.M):
            body = m.group(3)
            shapes = [
                (layer, [int(v) for v in coords])
                for layer, *coords in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
            ]
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", body)
            self.pins[m.group(1)] = {
                "net": unescape(m.group(2)),
                "special": "+ SPECIAL" in body,
                "shapes": shapes,
                "location": (int(placed.group(1)), int(placed.group(2))) if placed else None,
            }
        self.nets = {}
        self.net_layers = {}
        for m in re.finditer(r"^\s*- (\S+)(.*?);\s*$", self.section(text, "NETS"), re.S | re.M):
            name = unescape(m.group(1))
            self.nets[name] = [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", m.group(2).split("+")[0])]
            self.net_layers[name] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", m.group(2)))
        self.blockages = [
            (m.group(1), [int(v) for v in m.groups()[1:]])
            for m in re.finditer(r"- LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", self.section(text, "BLOCKAGES"), re.S)
        ]
        self.vias = {}
        for m in re.finditer(r"^\s*- (\S+)(.*?);", self.section(text, "VIAS"), re.S | re.M):
            self.vias[m.group(1)] = m.group(2)
        self.special = self.section(text, "SPECIALNETS")

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""


class Check:
    def __init__(self):
        self.failures = 0

    def report(self, name, passed, detail):
        print("%s %-16s %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.failures += 1


def first_stage_names(rtl):
    names = set()
    for module in ("vsu_sync.sv", "vsu_reset_sync.sv"):
        path = os.path.join(rtl, module)
        if not os.path.exists(path):
            continue
        text = open(path).read()
        inputs = set(re.findall(r"input\s+logic\s+(?:\[[^\]]*\]\s*)?(\w+)", text))
        for target, source in re.findall(r"(\w+)\s*<=\s*(\w+)\s*;", text):
            if source in inputs and source not in ("clk",):
                names.add(target)
    return names or {"stage1"}


def macro_box(design, lef, name):
    component = design.components[name]
    width, height = lef.sizes[component["master"]]
    x, y = component["location"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + round(width * design.units), y + round(height * design.units)


def check_utilization(check, design, lef, floorplan, padded, outline):
    width = (design.die[2] - design.die[0]) / design.units
    height = (design.die[3] - design.die[1]) / design.units
    check.report(
        "outline",
        abs(width - outline[0]) < 1e-3 and abs(height - outline[1]) < 1e-3,
        "die %.3f x %.3f um (frozen %.2f x %.2f um)" % ((width, height) + tuple(outline)),
    )
    core = (
        min(r[0] for r in design.rows),
        min(r[1] for r in design.rows),
        max(r[0] + r[2] * r[3] for r in design.rows),
        max(r[1] for r in design.rows),
    )
    row_height = None
    for component in design.components.values():
        if component["master"].startswith("TAPCELL"):
            row_height = lef.sizes[component["master"]][1]
            break
    core_area = (core[2] - core[0]) / design.units * ((core[3] - core[1]) / design.units + (row_height or 0.27))
    shape = (core[2] - core[0]) / ((core[3] - core[1]) + round((row_height or 0.27) * design.units))
    check.report(
        "core shape",
        CORE_SHAPE[0] <= shape <= CORE_SHAPE[1],
        "core %.2f times as wide as high (plan 4:1, accepted %.1f to %.1f)" % ((shape,) + CORE_SHAPE),
    )
    site = design.rows[0][3] / design.units
    used = 0.0
    for component in design.components.values():
        width, height = lef.sizes[component["master"]]
        if component["master"] in padded:
            width += 2 * site
        used += width * height
    utilization = 100.0 * used / core_area
    check.report(
        "utilization",
        UTILIZATION[0] <= utilization <= UTILIZATION[1],
        "%.1f%% of the core with cells, their padding and macros (plan 46%% at the start, accepted %.0f to %.0f%% placed)"
        % ((utilization,) + UTILIZATION),
    )
    return core


def check_macros(check, design, lef, core_top):
    macros = {n: c for n, c in design.components.items() if c["master"].startswith(("fakeram", "fakeregfile"))}
    check.report("macro count", len(macros) == 19, "%d SRAM macros" % len(macros))
    without_halo = [n for n, c in macros.items() if not c["halo"] or min(c["halo"]) <= 0]
    check.report("keep-outs", not without_halo, "every macro has a halo" if not without_halo else "no halo: " + ", ".join(without_halo))

    off_north = [n for n in macros if macro_box(design, lef, n)[3] != core_top]
    check.report("macros north", not off_north, "flush with the core's north edge" if not off_north else "not flush: " + ", ".join(off_north))

    offset, count, step = design.tracks[("M4", "Y")][0]
    off_track = [
        n for n, c in macros.items()
        if (c["location"][1] + round(lef.first_pin_y[c["master"]] * design.units) - offset) % step
    ]
    check.report("macros on track", not off_track, "M4 pins of every macro on the M4 tracks" if not off_track else "off track: " + ", ".join(off_track))

    faults = []
    for unit in STREAM_UNITS + ("u_wr_buf",):
        members = sorted((n for n in macros if unit in n), key=lambda n: macro_box(design, lef, n)[0])
        for left, right in zip(members[0::2], members[1::2]):
            if macros[left]["orient"] != "FN" or macros[right]["orient"] != "N":
                faults.append("%s %s/%s is %s/%s" % (unit, left, right, macros[left]["orient"], macros[right]["orient"]))
    check.report(
        "macro pairs",
        not faults,
        "pairs mirrored with their pin edges facing" if not faults else "; ".join(faults),
    )
    return macros


def pin_edge(design, pin):
    x, y = pin["location"]
    xmin, ymin, xmax, ymax = design.die
    for layer, (x1, y1, x2, y2) in pin["shapes"]:
        if y + y1 <= ymin:
            return "south"
        if y + y2 >= ymax:
            return "north"
        if x + x1 <= xmin:
            return "west"
        if x + x2 >= xmax:
            return "east"
    return "inside"


def reserved_centres(design, layer):
    width = {"M6": 32, "M7": 32}[layer] * design.units // 1000
    centres = set()
    for blocked_layer, (x1, y1, x2, y2) in design.blockages:
        if blocked_layer != layer:
            continue
        if y2 - y1 <= width:
            centres.add((y1 + y2) // 2)
        elif x2 - x1 <= width:
            centres.add((x1 + x2) // 2)
    return sorted(centres)


def check_pins(check, design, lef, macros):
    def span(unit):
        boxes = [macro_box(design, lef, n) for n in macros if unit in n]
        return min(b[0] for b in boxes), max(b[2] for b in boxes)

    centre = (span("u_stream_buf0")[1], span("u_stream_buf1")[0])
    rules = [
        (re.compile(r"^axi_rd0_"), "south", span("u_stream_buf0"), VERTICAL_PIN_LAYERS, "under stream buffer 0"),
        (re.compile(r"^axi_wr_"), "south", centre, VERTICAL_PIN_LAYERS, "under the centre"),
        (re.compile(r"^axi_rd1_"), "south", span("u_stream_buf1"), VERTICAL_PIN_LAYERS, "under stream buffer 1"),
        (re.compile(r"^(desc|cpl)_"), "north", centre, VERTICAL_PIN_LAYERS, "north centre"),
        (WEST_PORTS, "west", None, HORIZONTAL_PIN_LAYERS, "west edge"),
    ]
    reserved = {layer: set(reserved_centres(design, layer)) for layer in RESERVED_LAYERS}
    faults = []
    for name, pin in sorted(design.pins.items()):
        if pin["special"]:
            continue
        if not pin["location"]:
            faults.append("%s unplaced" % name)
            continue
        rule = next((r for r in rules if r[0].search(name)), None)
        if rule is None:
            faults.append("%s has no planned side" % name)
            continue
        _, edge, bounds, layers, where = rule
        side = pin_edge(design, pin)
        x, y = pin["location"]
        layer = pin["shapes"][0][0]
        if side != edge:
            faults.append("%s on the %s edge, not %s" % (name, side, where))
        elif bounds and not bounds[0] <= x <= bounds[1]:
            faults.append("%s at x %.2f, outside %s" % (name, x / design.units, where))
        if layer not in layers:
            faults.append("%s on %s" % (name, layer))
        elif layer in reserved and (y if edge in ("west", "east") else x) in reserved[layer]:
            faults.append("%s on a reserved %s track" % (name, layer))
    check.report(
        "pin sides",
        not faults,
        "%d signal pins on their planned edges and layers" % sum(not p["special"] for p in design.pins.values())
        if not faults
        else "%d faults: %s" % (len(faults), "; ".join(faults[:8])),
    )


def check_scan(check, design, lef, rtl):
    pins_of = {}
    for net, connections in design.nets.items():
        for connection in connections:
            pins_of[connection] = net
    net_of_port = {name: pin["net"] for name, pin in design.pins.items()}
    port_of_net = {}
    for name, pin in design.pins.items():
        port_of_net.setdefault(pin["net"], []).append(name)

    def direction(component, pin):
        return lef.pins.get(design.components[component]["master"], {}).get(pin, "INPUT")

    def clock_port(component):
        net = pins_of.get((component, "CLK"))
        for _ in range(32):
            if net is None:
                return None
            for port in port_of_net.get(net, []):
                return port
            driver = next(((c, p) for c, p in design.nets[net] if c != "PIN" and direction(c, p) == "OUTPUT"), None)
            if driver is None:
                return None
            master = design.components[driver[0]]["master"]
            if master.startswith("ICG"):
                net = pins_of.get((driver[0], "CLK"))
            elif re.match(r"^(BUF|INV|CKINV|HB)", master):
                net = pins_of.get((driver[0], "A"))
            else:
                return None
        return None

    def end_nets(net):
        nets = {net}
        for _ in range(16):
            driver = next(((c, p) for c, p in design.nets.get(net, []) if c != "PIN" and p == "Y"), None)
            if driver is None or not re.match(r"^(BUF|INV|HB)", design.components[driver[0]]["master"]):
                break
            net = pins_of.get((driver[0], "A"))
            nets.add(net)
        return nets

    # repair may put buffers or inverter pairs between a flop and the next scan input
    def scan_loads(net):
        loads = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in design.nets.get(current, []):
                if component == "PIN":
                    continue
                if pin == "SI" and component in scan_flops:
                    loads.append(component)
                elif pin == "A" and re.match(r"^(BUF|INV|HB)", design.components[component]["master"]):
                    output = pins_of.get((component, "Y"))
                    if output is not None:
                        pending.append(output)
        return loads

    stages = first_stage_names(rtl)
    first_stage = re.compile(r"(^|\.)(%s)(\[\d+\])*(\$|$)" % "|".join(sorted(stages)))
    scan_flops = {n for n, c in design.components.items() if c["master"].startswith("SDF")}
    # a spare flop with its clock on a tie cell is no sink and stays out of the chains
    tie_nets = {
        pins_of[(name, pin)]
        for name, component in design.components.items() if re.match(r"^TIE(HI|LO)", component["master"])
        for pin, way in lef.pins.get(component["master"], {}).items() if way == "OUTPUT" and (name, pin) in pins_of
    }
    tied_spares = {n for n in scan_flops if n.startswith("spare_") and pins_of.get((n, "CLK")) in tie_nets}
    plain_flops = [n for n, c in design.components.items() if re.match(r"^(DFF|DHL|DLL)", c["master"])]
    check.report("scan flops", not plain_flops, "%d scan flops, no plain flop" % len(scan_flops) if not plain_flops else "%d plain flops, first %s" % (len(plain_flops), plain_flops[0]))

    stitched = set()
    lengths = {}
    faults = []
    for chain in range(CORE_CHAINS + 1):
        net = net_of_port.get("scan_in[%d]" % chain)
        end_net = net_of_port.get("scan_out[%d]" % chain)
        order = []
        ends = end_nets(end_net)
        while net is not None and net not in ends:
            loads = scan_loads(net)
            if len(loads) != 1:
                faults.append("chain %d breaks after %d flops (%d scan inputs on %s)" % (chain, len(order), len(loads), net))
                order = None
                break
            flop = loads[0]
            if flop in stitched:
                faults.append("chain %d loops at %s" % (chain, flop))
                order = None
                break
            stitched.add(flop)
            order.append(flop)
            net = pins_of.get((flop, "QN"))
        if order is None:
            continue
        if net is None or not order:
            faults.append("chain %d does not reach scan_out[%d]" % (chain, chain))
            continue
        lengths[chain] = len(order)
        wanted = "fabric_clk" if chain == CORE_CHAINS else "core_clk"
        strangers = [f for f in order if clock_port(f) != wanted]
        if strangers:
            faults.append("chain %d has %d flops not on %s, first %s" % (chain, len(strangers), wanted, strangers[0]))
        if first_stage.search(order[-1]):
            faults.append("chain %d ends on synchronizer first stage %s" % (chain, order[-1]))
    loose = scan_flops - stitched - tied_spares
    if loose:
        faults.append("%d scan flops in no chain, first %s" % (len(loose), sorted(loose)[0]))
    core_lengths = [lengths[c] for c in range(CORE_CHAINS) if c in lengths]
    if len(core_lengths) == CORE_CHAINS and max(core_lengths) - min(core_lengths) > CHAIN_SPREAD:
        faults.append("core chains from %d to %d flops" % (min(core_lengths), max(core_lengths)))
    outside = len(tied_spares - stitched)
    check.report(
        "scan chains",
        not faults,
        "16 chains, core_clk %d to %d flops, fabric_clk %d"
        % (min(core_lengths or [0]), max(core_lengths or [0]), lengths.get(CORE_CHAINS, 0))
        + (", %d tied spare flops outside the chains" % outside if outside else "")
        if not faults
        else "; ".join(faults[:6]),
    )


def check_layers(check, design, setup):
    text = open(setup).read()
    ranges = re.findall(r"set_routing_layers\b[^\n]*-signal\s+(\S+)", text)
    ranges += re.findall(r"set signal_layers\s+(\S+)", text)
    tops = [layer_number(r.split("-")[-1]) for r in ranges if not r.startswith("$")]
    check.report(
        "signal layers",
        bool(tops) and max(tops) <= TOP_SIGNAL_LAYER and min(layer_number(r.split("-")[0]) for r in ranges if not r.startswith("$")) >= 1,
        "setting %s" % ", ".join(r for r in ranges if not r.startswith("$")) if tops else "no signal layer setting in %s" % setup,
    )
    high_pins = [n for n, p in design.pins.items() if not p["special"] and any(layer_number(s[0]) > TOP_SIGNAL_LAYER for s in p["shapes"])]
    high_wires = [n for n, layers in design.net_layers.items() if any(layer_number(l) > TOP_SIGNAL_LAYER for l in layers)]
    supply_pins = {s[0] for p in design.pins.values() if p["special"] for s in p["shapes"]}
    check.report(
        "pin layers",
        not high_pins and not high_wires and supply_pins <= {"M8", "M9"},
        "no signal pin or wire above M%d, supply pins on %s" % (TOP_SIGNAL_LAYER, "/".join(sorted(supply_pins)))
        if not high_pins and not high_wires and supply_pins <= {"M8", "M9"}
        else "signal pins above M%d: %s; wires: %s; supply pins on %s" % (TOP_SIGNAL_LAYER, high_pins[:5], high_wires[:5], sorted(supply_pins)),
    )


def via_shapes(design, lef, name):
    if name in lef.vias:
        return [(layer, [round(v * design.units) for v in rect]) for layer, rect in lef.vias[name]]
    body = design.vias.get(name, "")
    cut = re.search(r"\+ CUTSIZE (\d+) (\d+)", body)
    layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", body)
    if not cut or not layers:
        return []
    spacing = [int(v) for v in re.search(r"\+ CUTSPACING (\d+) (\d+)", body).groups()]
    enclosure = [int(v) for v in re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", body).groups()]
    rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", body)
    rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
    width = columns * int(cut.group(1)) + (columns - 1) * spacing[0]
    height = rows * int(cut.group(2)) + (rows - 1) * spacing[1]
    shapes = []
    for layer, (ex, ey) in ((layers.group(1), enclosure[0:2]), (layers.group(2), enclosure[2:4])):
        shapes.append((layer, [-(width // 2) - ex, -(height // 2) - ey, width // 2 + ex, height // 2 + ey]))
    return shapes


def check_reserved(check, design, lef):
    reserved = {layer: reserved_centres(design, layer) for layer in RESERVED_LAYERS}
    if not all(reserved.values()):
        check.report("reserved tracks", False, "no reserved M6/M7 tracks in the DEF's blockages")
        return
    half = 16 * design.units // 1000
    horizontal = {"M6": True, "M7": False}
    count = 0
    shapes = 0
    layer = None
    for line in design.special.splitlines():
        found = re.search(r"(?:ROUTED|NEW) (M\d+) (\d+)", line)
        if found:
            layer, width = found.group(1), int(found.group(2))
        wire = re.search(r"\( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+)", line)
        via = re.search(r"\( (-?\d+) (-?\d+) \) (\S+)\s*$", line)
        boxes = []
        if via and not wire:
            x, y = int(via.group(1)), int(via.group(2))
            for via_layer, (x1, y1, x2, y2) in via_shapes(design, lef, via.group(3)):
                boxes.append((via_layer, x + x1, y + y1, x + x2, y + y2))
        elif wire and layer and width:
            x1, y1 = int(wire.group(1)), int(wire.group(2))
            x2 = x1 if wire.group(3) == "*" else int(wire.group(3))
            y2 = y1 if wire.group(4) == "*" else int(wire.group(4))
            if y1 == y2:
                boxes.append((layer, min(x1, x2), y1 - width // 2, max(x1, x2), y1 + width // 2))
            else:
                boxes.append((layer, x1 - width // 2, min(y1, y2), x1 + width // 2, max(y1, y2)))
        for box_layer, x1, y1, x2, y2 in boxes:
            if box_layer not in reserved:
                continue
            shapes += 1
            low, high = (y1, y2) if horizontal[box_layer] else (x1, x2)
            if any(low < c + half and high > c - half for c in reserved[box_layer] if c - half < high and c + half > low):
                count += 1
    check.report("reserved tracks", count == 0, "%d of %d grid shapes on M6/M7 lie on reserved tracks" % (count, shapes))


def main():
    parser = argparse.ArgumentParser(description="Checks a placed vsu DEF and the layout settings against the floorplan and scan plan.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", default="build/kit")
    parser.add_argument("--setup", default="flow/vsu/setup.tcl")
    parser.add_argument("--floorplan", default="flow/vsu/floorplan.tcl")
    parser.add_argument("--padded", default="build/kit/padded_masters.txt")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--outline", type=float, nargs=2, default=OUTLINE, metavar=("WIDTH", "HEIGHT"), help="frozen die in um")
    args = parser.parse_args()

    for path in (args.def_file, args.setup, args.floorplan, args.padded):
        if not os.path.exists(path):
            print("FAIL %-16s %s is missing" % ("inputs", path))
            return 1
    lef_files = sorted(glob.glob(os.path.join(args.lef_dir, "*.lef")) + glob.glob(os.path.join(args.lef_dir, "lef", "*.lef")))
    if not lef_files:
        print("FAIL %-16s no LEF in %s" % ("inputs", args.lef_dir))
        return 1
    check = Check()
    try:
        lef = Lef(lef_files)
        design = Def(args.def_file)
        padded = set(open(args.padded).read().split()) if os.path.exists(args.padded) else set()
        core = check_utilization(check, design, lef, args.floorplan, padded, args.outline)
        core_top = core[3] + round(0.27 * design.units)
        macros = check_macros(check, design, lef, core_top)
        check_pins(check, design, lef, macros)
        check_scan(check, design, lef, args.rtl)
        check_layers(check, design, args.setup)
        check_reserved(check, design, lef)
    except (OSError, AttributeError, ValueError, KeyError, IndexError, TypeError) as error:
        print("FAIL %-16s cannot read %s (%s: %s)" % ("inputs", args.def_file, type(error).__name__, error))
        return 1

    if check.failures:
        print("check_layout: %d checks failed" % check.failures)
        return 1
    print("check_layout: all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
