#!/usr/bin/env python3
import argparse
import math
import re
import sys

CLUSTERS = 51
COVER_LIMIT = 30.0
AREA_SHARE = (1.0, 2.0)
SPARE = re.compile(r"^spare_(r(\d+)c(\d+))_([a-z][a-z0-9]*)_(\d+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class InputError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise InputError("cannot read %s (%s)" % (path, error.strerror))


class Lef:
    def __init__(self, paths):
        self.sizes = {}
        self.classes = {}
        self.inputs = {}
        self.outputs = {}
        self.sites = {}
        for path in paths:
            text = read(path)
            for site in re.finditer(r"^SITE (\S+)(.*?)^END \1", text, re.S | re.M):
                size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", site.group(2))
                if size:
                    self.sites[site.group(1)] = (float(size.group(1)), float(size.group(2)))
            for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
                name, body = macro.group(1), macro.group(2)
                size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
                if not size:
                    raise InputError("macro %s in %s has no size" % (name, path))
                self.sizes[name] = (float(size.group(1)), float(size.group(2)))
                kind = re.search(r"^\s*CLASS (\w+)", body, re.M)
                self.classes[name] = kind.group(1) if kind else ""
                self.inputs[name] = []
                self.outputs[name] = []
                for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.S | re.M):
                    use = re.search(r"USE (\w+)", pin.group(2))
                    if use and use.group(1) in ("POWER", "GROUND"):
                        continue
                    direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                    if direction and direction.group(1) == "OUTPUT":
                        self.outputs[name].append(pin.group(1))
                    else:
                        self.inputs[name].append(pin.group(1))
        if not self.sizes:
            raise InputError("no macro in the LEF files")


class Def:
    def __init__(self, path):
        text = read(path)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not units:
            raise InputError("no UNITS in %s" % path)
        self.units = int(units.group(1))

        self.rows = []
        statements = re.findall(r"^ROW .*$", text, re.M)
        for line in statements:
            row = re.fullmatch(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", line)
            if not row:
                raise InputError("unparsed row: %s" % line)
            self.rows.append((row.group(1),) + tuple(int(v) for v in row.groups()[1:]))
        if not self.rows:
            raise InputError("no ROW in %s" % path)

        self.components = {}
        count, body = self.section(text, "COMPONENTS", path)
        for entry in re.finditer(r"^\s*- (\S+) (\S+)([^;]*);", body, re.M):
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry.group(3))
            self.components[unescape(entry.group(1))] = (
                entry.group(2),
                (int(placed.group(1)), int(placed.group(2)), placed.group(3)) if placed else None,
            )
        if len(self.components) != count:
            raise InputError("read %d of %d components in %s" % (len(self.components), count, path))

        # only the connections are kept; the routing after them is skipped
        self.nets = {}
        count, body = self.section(text, "NETS", path)
        for entry in re.finditer(r"^\s*- (\S+)((?:\s+\( \S+ \S+ \))*)(?=\s*[+;])", body, re.M):
            self.nets[unescape(entry.group(1))] = [
                (unescape(instance), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", entry.group(2))
            ]
        if len(self.nets) != count:
            raise InputError("read %d of %d nets in %s" % (len(self.nets), count, path))

    @staticmethod
    def section(text, name, path):
        start = re.search(r"^%s (\d+) ;" % name, text, re.M)
        end = text.find("\nEND %s" % name, start.end() if start else 0)
        if not start or end < 0:
            raise InputError("no %s section in %s" % (name, path))
        return int(start.group(1)), text[start.end():end + 1]


def read_mix(path, lef):
    mix = []
    for number, line in enumerate(read(path).splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 3 or not re.fullmatch(r"[a-z][a-z0-9]*", fields[0]) or not fields[2].isdigit():
            raise InputError("unparsed line %d of %s: %s" % (number, path, line))
        if fields[1] not in lef.sizes:
            raise InputError("mix master %s is in no LEF" % fields[1])
        mix.append((fields[0], fields[1], int(fields[2])))
    kinds = [kind for kind, _, _ in mix]
    if not mix or len(set(kinds)) != len(kinds) or "tielo" not in kinds:
        raise InputError("%s needs distinct kinds, a tielo among them" % path)
    return mix


class Report:
    def __init__(self):
        self.failures = 0

    def verdict(self, name, faults, figure):
        if faults:
            self.failures += 1
            shown = "; ".join(faults[:6]) + ("; and %d more" % (len(faults) - 6) if len(faults) > 6 else "")
            print("FAIL %s: %s" % (name, shown))
        else:
            print("PASS %s: %s" % (name, figure))


def cell_box(design, lef, name):
    master, (x, y, orient) = design.components[name]
    width, height = (round(v * design.units) for v in lef.sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, width, height


def site_lines(design, lef):
    for site, x, y, columns, lines, step_x, step_y in design.rows:
        if site not in lef.sites:
            raise InputError("row site %s is in no LEF" % site)
        width, height = (v * design.units for v in lef.sites[site])
        for line in range(lines):
            yield x + width / 2, y + line * step_y + height / 2, columns, step_x or width


# Between two cluster abscissas sorted in x the distance to the nearest
# cluster is min(x + A, B - x), a tent over the sites, so only the two sites
# at its peak need evaluating: exact over every site, and quick without numpy.
def worst_site(design, lef, centres):
    order = sorted(centres.items(), key=lambda item: item[1][0])
    xs = [x for _, (x, _) in order]
    worst = (-1.0, None)
    for first, y, count, step in site_lines(design, lef):
        heights = [abs(y - cy) for _, (_, cy) in order]
        rising = []
        for x, height in zip(xs, heights):
            rising.append(min(rising[-1], height - x) if rising else height - x)
        falling = [0.0] * len(xs)
        for k in range(len(xs) - 1, -1, -1):
            falling[k] = min(falling[k + 1], heights[k] + xs[k]) if k + 1 < len(xs) else heights[k] + xs[k]
        for k in range(len(xs) + 1):
            low = 0 if k == 0 else max(0, math.ceil((xs[k - 1] - first) / step))
            high = count - 1 if k == len(xs) else min(count - 1, math.floor((xs[k] - first) / step))
            if low > high:
                continue
            if k == 0:
                peaks = [low]
            elif k == len(xs):
                peaks = [high]
            else:
                middle = math.floor(((falling[k] - rising[k - 1]) / 2 - first) / step)
                peaks = [min(high, max(low, middle)), min(high, max(low, middle + 1))]
            for site in peaks:
                x = first + site * step
                distance = min(
                    x + rising[k - 1] if k > 0 else math.inf,
                    falling[k] - x if k < len(xs) else math.inf,
                )
                if distance > worst[0]:
                    worst = (distance, (x, y))
    x, y = worst[1]
    nearest = min(order, key=lambda item: abs(item[1][0] - x) + abs(item[1][1] - y))[0]
    return worst[0], (x, y), nearest


def main():
    parser = argparse.ArgumentParser(description="Checks the spare cell clusters of a vsu layout.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--mix", default="flow/vsu/spare_mix.txt")
    parser.add_argument("--clusters", type=int, default=CLUSTERS)
    parser.add_argument("--cover-limit", type=float, default=COVER_LIMIT, help="um, Manhattan")
    parser.add_argument("--area-share", type=float, nargs=2, default=AREA_SHARE, metavar=("MIN", "MAX"), help="percent")
    parser.add_argument("--allow-used", action="store_true", help="spares taken by a metal-only ECO are reported, not failed")
    args = parser.parse_args()

    try:
        lef = Lef(args.lef)
        mix = read_mix(args.mix, lef)
        design = Def(args.def_file)
        unknown = sorted({master for master, _ in design.components.values() if master not in lef.sizes})
        if unknown:
            raise InputError("%d masters of the DEF are in no LEF, first %s" % (len(unknown), unknown[0]))
        return check(args, lef, mix, design)
    except InputError as error:
        print("FAIL spare_inputs: %s" % error)
    except (ValueError, KeyError, IndexError, TypeError, AttributeError) as error:
        print("FAIL spare_inputs: cannot read %s (%s: %s)" % (args.def_file, type(error).__name__, error))
    return 1


def check(args, lef, mix, design):
    report = Report()
    units = design.units
    wanted = {kind: (master, count) for kind, master, count in mix}
    per_cluster = sum(count for _, _, count in mix)

    # clusters and their mix
    clusters = {}
    faults = []
    for name, (master, place) in design.components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match:
            faults.append("%s is no spare_<cluster>_<kind>_<k> name" % name)
            continue
        if place is None:
            faults.append("%s is not placed" % name)
            continue
        cluster = clusters.setdefault(match.group(1), {"line": int(match.group(2)), "column": int(match.group(3)), "cells": {}})
        cluster["cells"][(match.group(4), int(match.group(5)))] = name
    for cluster_name, cluster in sorted(clusters.items()):
        cells = cluster["cells"]
        for kind, (master, count) in wanted.items():
            indices = sorted(k for cell_kind, k in cells if cell_kind == kind)
            if indices != list(range(count)):
                faults.append("%s holds %d %s of %d" % (cluster_name, len(indices), kind, count))
            for k in indices:
                found = design.components[cells[(kind, k)]][0]
                if found != master:
                    faults.append("%s is %s, not %s" % (cells[(kind, k)], found, master))
        strangers = sorted({kind for kind, _ in cells if kind not in wanted})
        if strangers:
            faults.append("%s holds kinds outside the mix: %s" % (cluster_name, ", ".join(strangers)))
    if len(clusters) != args.clusters:
        faults.insert(0, "%d clusters, %d planned" % (len(clusters), args.clusters))
    lines = {}
    for cluster in clusters.values():
        lines.setdefault(cluster["line"], set()).add(cluster["column"])
    for line in range(max(lines) + 1 if lines else 0):
        columns = lines.get(line, set())
        gaps = [column for column in range(max(columns) + 1 if columns else 1) if column not in columns]
        if gaps:
            faults.append("line r%d lacks %s" % (line, ", ".join("r%dc%02d" % (line, column) for column in gaps)))
    spares = [name for cluster in clusters.values() for name in cluster["cells"].values()]
    spare_area = sum(lef.sizes[design.components[name][0]][0] * lef.sizes[design.components[name][0]][1] for name in spares)
    report.verdict(
        "spare_cells",
        faults,
        "%d clusters of %d cells (%s), %s cells, %.1f um2"
        % (len(clusters), per_cluster, ", ".join("%d %s" % (count, kind) for kind, _, count in mix), format(len(spares), ","), spare_area),
    )

    # connections of every spare pin
    net_of = {}
    for net, terminals in design.nets.items():
        for terminal in terminals:
            if terminal[0].startswith("spare_"):
                net_of[terminal] = net

    def loaded(name, pin):
        net = net_of.get((name, pin))
        return net is not None and any(terminal != (name, pin) for terminal in design.nets[net])

    # used spares: an input off its tie net or an output with a load
    used = {}
    floating = []
    for cluster_name, cluster in sorted(clusters.items()):
        tie_net = "spare_%s_low" % cluster_name
        for (kind, _), name in sorted(cluster["cells"].items()):
            master = design.components[name][0]
            if kind == "tielo":
                continue
            for pin in lef.inputs[master]:
                net = net_of.get((name, pin))
                if net is None:
                    floating.append("%s/%s" % (name, pin))
                elif net != tie_net:
                    used.setdefault(name, []).append("%s on %s" % (pin, net))
            for pin in lef.outputs[master]:
                if loaded(name, pin):
                    used.setdefault(name, []).append("%s drives %s" % (pin, net_of[(name, pin)]))
    free = len(spares) - len(used)
    if not spares:
        report.verdict("spare_usage", ["no spare cell in the DEF"], "")
    elif args.allow_used:
        report.verdict(
            "spare_usage",
            [],
            "%d spares used (%s), %s free" % (len(used), ", ".join(sorted(used)) or "none", format(free, ",")),
        )
    else:
        report.verdict(
            "spare_usage",
            ["%s used: %s" % (name, ", ".join(pins)) for name, pins in sorted(used.items())],
            "all %s spares free" % format(len(spares), ","),
        )

    # tie nets: the cluster's TIELO drives every input of its free spares and nothing else
    faults = ["%s floats" % pin for pin in floating]
    tied = 0
    for cluster_name, cluster in sorted(clusters.items()):
        tie_net = "spare_%s_low" % cluster_name
        tielo = "spare_%s_tielo_0" % cluster_name
        if tie_net not in design.nets:
            faults.append("no net %s" % tie_net)
            continue
        drivers = [t for t in design.nets[tie_net] if t[0] == tielo]
        if tielo not in design.components or len(drivers) != 1:
            faults.append("%s is not driven by %s" % (tie_net, tielo))
        members = set(cluster["cells"].values())
        for instance, pin in design.nets[tie_net]:
            if instance == tielo:
                continue
            if instance not in members:
                faults.append("%s reaches %s/%s outside %s" % (tie_net, instance, pin, cluster_name))
            elif pin not in lef.inputs[design.components[instance][0]]:
                faults.append("%s reaches output %s/%s" % (tie_net, instance, pin))
            else:
                tied += 1
    if not tied:
        faults.append("no spare input on a tie-low net")
    report.verdict(
        "spare_ties",
        faults,
        "%s inputs of %s free spares on their cluster's tie-low net, %d tie-low nets reach nothing else"
        % (format(tied, ","), format(free, ","), len(clusters)),
    )

    # outputs: none loaded but the TIELO's
    faults = []
    unloaded = 0
    for cluster_name, cluster in sorted(clusters.items()):
        for (kind, _), name in sorted(cluster["cells"].items()):
            if name in used or kind == "tielo":
                continue
            for pin in lef.outputs[design.components[name][0]]:
                if loaded(name, pin):
                    faults.append("%s/%s drives %s" % (name, pin, net_of[(name, pin)]))
                else:
                    unloaded += 1
    if not unloaded and not used:
        faults.append("no spare output checked")
    report.verdict(
        "spare_outputs",
        faults,
        "%s outputs of free spares unloaded, %d TIELO outputs on their tie nets only" % (format(unloaded, ","), len(clusters)),
    )

    # flops: clock and scan pins on the tie net, so no tree sink and no chain
    faults = []
    flops = 0
    for cluster_name, cluster in sorted(clusters.items()):
        tie_net = "spare_%s_low" % cluster_name
        for name in sorted(cluster["cells"].values()):
            master = design.components[name][0]
            if "CLK" not in lef.inputs[master] or (args.allow_used and name in used):
                continue
            flops += 1
            for pin in ("CLK", "SI", "SE"):
                if net_of.get((name, pin)) != tie_net:
                    faults.append("%s/%s on %s, not %s" % (name, pin, net_of.get((name, pin), "no net"), tie_net))
            for pin in lef.outputs[master]:
                if loaded(name, pin):
                    faults.append("%s/%s drives %s" % (name, pin, net_of[(name, pin)]))
    if not flops and not used:
        faults.append("no spare flop checked")
    report.verdict(
        "spare_chains",
        faults,
        "%d %sspare flops with CLK, SI and SE on their tie-low net and QN unloaded: no tree sink, in no chain" % (
            flops, "free " if args.allow_used else ""),
    )

    # cover from every row site
    centres = {}
    for cluster_name, cluster in clusters.items():
        boxes = [cell_box(design, lef, name) for name in cluster["cells"].values()]
        centres[cluster_name] = (
            sum(x + width / 2 for x, _, width, _ in boxes) / len(boxes),
            sum(y + height / 2 for _, y, _, height in boxes) / len(boxes),
        )
    sites = sum(count for _, _, count, _ in site_lines(design, lef))
    if centres:
        distance, (x, y), nearest = worst_site(design, lef, centres)
        cx, cy = centres[nearest]
        figure = "worst row site at (%.3f, %.3f) is %.2f um from cluster %s at (%.2f, %.2f), %s sites in %d rows" % (
            x / units, y / units, distance / units, nearest, cx / units, cy / units, format(sites, ","), len(design.rows))
        beyond = distance / units > args.cover_limit
        report.verdict("spare_cover", [figure + ", beyond the limit of %.0f um" % args.cover_limit] if beyond else [],
                       figure + " (limit %.0f um)" % args.cover_limit)
    else:
        report.verdict("spare_cover", ["no cluster covers the %s row sites" % format(sites, ",")], "")

    # area share among the logic cells
    cell_area = 0.0
    for master, _ in design.components.values():
        if PHYSICAL.match(master) or lef.classes[master] in ("BLOCK", "PAD", "RING"):
            continue
        width, height = lef.sizes[master]
        cell_area += width * height
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    figure = "%.1f um2 of spares, %.2f%% of %s um2 of standard cells, spares included (plan %.0f to %.0f%%)" % (
        spare_area, share, format(round(cell_area), ","), args.area_share[0], args.area_share[1])
    report.verdict("spare_area", [] if args.area_share[0] <= share <= args.area_share[1] else [figure], figure)

    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
