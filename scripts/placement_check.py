import argparse
import math
import re
import sys

ORIENTATIONS = ("N", "FN", "FS", "S")
MIRRORS = {"N": (False, False), "FN": (True, False), "FS": (False, True), "S": (True, True)}


def fail(message):
    print("FAIL placement_grid: %s" % message)
    sys.exit(1)


def read_tracks(path):
    tracks = {}
    pattern = re.compile(r"^\s*make_tracks\s+(\S+)\s+(.*)$")
    for line in open(path):
        match = pattern.match(line)
        if not match:
            continue
        options = dict(zip(match.group(2).split()[0::2], match.group(2).split()[1::2]))
        try:
            entry = {axis: (to_nm(options["-%s_offset" % axis]), to_nm(options["-%s_pitch" % axis])) for axis in "xy"}
        except KeyError:
            fail("unparsed track line in %s: %s" % (path, line.strip()))
        tracks.setdefault(match.group(1), []).append(entry)
    if not tracks:
        fail("%s defines no tracks" % path)
    return tracks


def read_directions(path):
    directions = {}
    layer = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" "):
            layer = words[1]
        elif layer and len(words) >= 2 and words[0] == "DIRECTION":
            directions[layer] = words[1]
        elif layer and words[:1] == ["END"] and words[1:2] == [layer]:
            layer = None
    if not directions:
        fail("%s gives no layer directions" % path)
    return directions


def to_nm(text):
    return round(float(text) * 1000 * 4) / 4


def read_macro(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        fail("%s has no SIZE" % path)
    symmetry = re.search(r"^\s*SYMMETRY\s+([^;]*);", text, re.M)
    pins = []
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\S+)\s*;", body, re.M)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        layer = None
        shapes = 0
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None or len(words) != 5:
                    fail("unparsed pin shape of %s: %s" % (name, line.strip()))
                x0, y0, x1, y1 = (to_nm(value) for value in words[1:])
                pins.append((name, layer, (x0 + x1) / 2, (y0 + y1) / 2))
                shapes += 1
            elif words[:1] == ["POLYGON"]:
                fail("pin %s has a polygon, which this check does not read" % name)
        if shapes == 0:
            fail("pin %s has no shape" % name)
    if not pins:
        fail("%s has no signal pins" % path)
    return to_nm(size.group(1)), to_nm(size.group(2)), (symmetry.group(1).split() if symmetry else []), pins


def read_reserved(path):
    reserved = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if len(words) != 5 or words[1] not in ("HORIZONTAL", "VERTICAL"):
            fail("unparsed reserved track line: %s" % line.strip())
        reserved.append((words[0], words[1], to_nm(words[2])))
    if not reserved:
        fail("%s lists no reserved tracks" % path)
    return reserved


def permitted(symmetry):
    allowed = {"N"}
    if "X" in symmetry:
        allowed.add("FS")
    if "Y" in symmetry:
        allowed.add("FN")
    if "X" in symmetry and "Y" in symmetry:
        allowed.add("S")
    if "R90" in symmetry:
        allowed.update(("E", "W", "FE", "FW"))
    return allowed


# features as (kind, layer, axis, coordinate in the block); a vertical layer
# is judged on x, a horizontal one on y
def features(pins, reserved, directions):
    found = []
    for name, layer, x, y in pins:
        if layer not in directions:
            fail("pin %s is on %s, which the technology does not route" % (name, layer))
        vertical = directions[layer] == "VERTICAL"
        found.append(("pin", layer, "x" if vertical else "y", x if vertical else y))
    for layer, direction, centre in reserved:
        found.append(("reserved", layer, "x" if direction == "VERTICAL" else "y", centre))
    return found


def track_of(tracks, layer, axis):
    entries = tracks.get(layer)
    if not entries or len(entries) != 1:
        fail("the platform gives %s tracks for %s; this check needs exactly one pattern" %
             ("no" if not entries else len(entries), layer))
    return entries[0][axis]


def distance(position, offset, pitch):
    remainder = (position - offset) % pitch
    return min(remainder, pitch - remainder)


def place(coordinate, axis, orientation, origin, width, height):
    flip_x, flip_y = MIRRORS[orientation]
    if axis == "x":
        return origin[0] + (width - coordinate if flip_x else coordinate)
    return origin[1] + (height - coordinate if flip_y else coordinate)


def judge(found, tracks, orientation, origin, width, height):
    table = {}
    for kind, layer, axis, coordinate in found:
        offset, pitch = track_of(tracks, layer, axis)
        off = distance(place(coordinate, axis, orientation, origin, width, height), offset, pitch)
        on, missed, worst = table.get((kind, layer), (0, 0, 0.0))
        table[(kind, layer)] = (on + (off < 0.5), missed + (off >= 0.5), max(worst, off))
    return table


# positions along one axis, in whole nm modulo the period of the tracks on
# that axis: those that put every feature of the axis on track, and the one
# that leaves the fewest off
def scan_positions(found, tracks, orientation, width, height, axis):
    residues = {}
    period = 1
    for _, layer, feature_axis, coordinate in found:
        if feature_axis != axis:
            continue
        offset, pitch = track_of(tracks, layer, axis)
        period = math.lcm(period, int(pitch))
        value = place(coordinate, axis, orientation, (0, 0), width, height) % pitch
        counts = residues.setdefault((layer, offset, pitch), {})
        counts[value] = counts.get(value, 0) + 1
    aligned = []
    best = None
    for position in range(period):
        off = 0
        worst = 0.0
        for (layer, offset, pitch), counts in residues.items():
            for value, count in counts.items():
                gap = distance(position + value, offset, pitch)
                if gap >= 0.5:
                    off += count
                    worst = max(worst, gap)
        if off == 0:
            aligned.append(position)
        if best is None or (off, worst) < best[1:]:
            best = (position, off, worst)
    return period, aligned, best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--reserved", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--tracks", required=True)
    parser.add_argument("--grid", nargs=2, type=float, required=True, metavar=("X_NM", "Y_NM"))
    parser.add_argument("--orientations", nargs="+", required=True, choices=ORIENTATIONS)
    parser.add_argument("--steps", nargs="+", default=["0,0", "1,1", "3,7", "125,41"],
                        help="origins as multiples of the grid")
    arguments = parser.parse_args()

    tracks = read_tracks(arguments.tracks)
    directions = read_directions(arguments.tech_lef)
    width, height, symmetry, pins = read_macro(arguments.lef)
    reserved = read_reserved(arguments.reserved)
    found = features(pins, reserved, directions)
    grid = arguments.grid
    allowed = set(arguments.orientations)

    print("block %.3f x %.3f um, %d signal pin shapes, %d reserved tracks" %
          (width / 1000, height / 1000, len(pins), len(reserved)))
    print("symmetry: %s" % (" ".join(symmetry) if symmetry else "none, so N only"))
    print("origin grid %g x %g nm, orientations %s" % (grid[0], grid[1], " ".join(arguments.orientations)))

    failures = []
    lef_orientations = permitted(symmetry)
    if lef_orientations != allowed:
        failures.append("the LEF permits %s, the rule %s" %
                        (" ".join(sorted(lef_orientations)), " ".join(sorted(allowed))))

    worst_off = 0.0
    missed_total = 0
    for orientation in arguments.orientations:
        for step in arguments.steps:
            multiple = [int(value) for value in step.split(",")]
            origin = (multiple[0] * grid[0], multiple[1] * grid[1])
            table = judge(found, tracks, orientation, origin, width, height)
            for (kind, layer), (on, missed, worst) in sorted(table.items()):
                print("%-2s origin (%.3f, %.3f) um  %-8s %-3s on %5d  off %5d  worst %5.1f nm" %
                      (orientation, origin[0] / 1000, origin[1] / 1000, kind, layer, on, missed, worst))
                missed_total += missed
                worst_off = max(worst_off, worst if missed else 0.0)
        for axis in "xy":
            period, aligned, best = scan_positions(found, tracks, orientation, width, height, axis)
            if aligned:
                shown = ", ".join(str(value) for value in aligned[:4]) + (" ..." if len(aligned) > 4 else "")
                print("%-2s %s positions with every feature on track, modulo %d nm: %s" %
                      (orientation, axis, period, shown))
            else:
                print("%-2s %s positions with every feature on track, modulo %d nm: none; "
                      "the best, %d nm, leaves %d off, worst %.1f nm" % (orientation, axis, period, *best))

    if missed_total:
        failures.append("%d feature placements off track, worst %.1f nm" % (missed_total, worst_off))
    if failures:
        fail("; ".join(failures))
    print("PASS placement_grid: %d signal pin shapes and %d reserved tracks on track at %d origins in %s" %
          (len(pins), len(reserved), len(arguments.steps), " ".join(arguments.orientations)))


main()
