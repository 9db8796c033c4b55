#!/usr/bin/env python3
import argparse
import collections
import glob
import json
import math
import os
import re
import sys

import klayout.db as db

# each window GDS is a clip of the die around one window, which most clipped
# layers centre on; the windows split the die evenly, at about 10 um

WINDOW_UM = 10.0


def fail(message):
    print("FAIL drc_coverage: " + message)
    sys.exit(1)


def window_of(path, pitch):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    votes = collections.Counter()
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        if box.width() < 2 * WINDOW_UM and box.height() < 2 * WINDOW_UM:
            votes[(int((box.left + box.right) / 2 // pitch[0]), int((box.bottom + box.top) / 2 // pitch[1]))] += 1
    if not votes:
        fail("%s has no clipped layer" % path)
    return votes.most_common(1)[0][0]


def macro_boxes(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            if re.search(r"^\s*CLASS BLOCK", macro.group(2), re.M):
                size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
                sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)))
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = []
    for component in re.finditer(r"^\s*- \S+ (\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", text, re.M):
        if component.group(1) in sizes:
            width, height = sizes[component.group(1)]
            if component.group(4) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = int(component.group(2)) / units, int(component.group(3)) / units
            boxes.append((x, y, x + width, y + height))
    if not boxes:
        fail("%s places no macro of the LEF files" % def_path)
    return boxes


def mostly_covered(window, pitch, boxes):
    x0, y0 = window[0] * pitch[0], window[1] * pitch[1]
    x1, y1 = x0 + pitch[0], y0 + pitch[1]
    area = 0.0
    for box in boxes:
        area += max(0.0, min(x1, box[2]) - max(x0, box[0])) * max(0.0, min(y1, box[3]) - max(y0, box[1]))
    return area > 0.5 * pitch[0] * pitch[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--def", dest="def_file", help="layout, to count the windows that lie mostly over macros")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files with the macros' sizes")
    parser.add_argument("runs", nargs="+", help="output folders of drc runs")
    args = parser.parse_args()

    columns = math.ceil(args.die[0] / WINDOW_UM - 1e-6)
    rows = math.ceil(args.die[1] / WINDOW_UM - 1e-6)
    total = columns * rows
    pitch = (args.die[0] / columns, args.die[1] / rows)
    covered = set()
    lines = []
    markers = collections.Counter()
    for run in args.runs:
        report_path = os.path.join(run, "report.json")
        if not os.path.exists(report_path):
            fail("%s is missing" % report_path)
        report = json.load(open(report_path))
        check = report.get("checks", {}).get("drc")
        if check is None or check.get("status") not in ("pass", "fail"):
            fail("%s has no finished drc check" % report_path)
        windows = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")), key=lambda p: int(re.search(r"(\d+)\.gds$", p).group(1)))
        if not windows:
            fail("%s holds no window" % run)
        drawn = {window_of(path, pitch) for path in windows}
        new = drawn - covered
        covered |= drawn
        judged = check.get("figures", {}).get("drc_violations", {}).get("value")
        stock = check.get("figures", {}).get("drc_stock_markers", {}).get("value")
        if judged is None or stock is None:
            fail("%s gives no marker counts" % report_path)
        violations = os.path.join(run, "drc", "violations.txt")
        if not os.path.exists(violations):
            fail("%s is missing" % violations)
        for line in open(violations):
            if line.strip():
                markers[line.split()[0]] += 1
        seed = re.search(r"-(\d+)$", run.rstrip("/"))
        lines.append((seed.group(1) if seed else os.path.basename(run.rstrip("/")), len(windows), len(new),
                      len(covered), check["status"], judged, stock))

    print(".. list-table:: %s, %d windows of %g um (%d x %d)" % (args.name, total, WINDOW_UM, columns, rows))
    print("   :header-rows: 1")
    print()
    for row in [("seed", "windows drawn", "new", "covered", "drc", "judged markers", "stock markers")] + lines:
        print("   * - " + "\n     - ".join(str(cell) for cell in row))
    print()
    print("%s: %d of %d windows covered (%.1f%%)" % (args.name, len(covered), total, 100.0 * len(covered) / total))
    if args.def_file:
        boxes = macro_boxes(args.def_file, args.lef)
        windows = [(i, j) for i in range(columns) for j in range(rows)]
        over = [w for w in windows if mostly_covered(w, pitch, boxes)]
        rest = [w for w in windows if w not in over]
        print("%s: %d windows lie mostly over macros, %d of them covered; %d of the other %d covered (%.1f%%)"
              % (args.name, len(over), len([w for w in over if w in covered]), len([w for w in rest if w in covered]),
                 len(rest), 100.0 * len([w for w in rest if w in covered]) / len(rest)))
    print("markers by rule over all runs: " + (", ".join("%s %d" % item for item in sorted(markers.items())) or "none"))


if __name__ == "__main__":
    main()
