import argparse
import json
import sys


def fail(reason):
    print("FAIL frozen_moved: " + reason)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        fail("cannot read %s (%s)" % (args.report, error))
    frozen = report.get("checks", {}).get("frozen")
    if frozen is None:
        fail("the sign-off report has no frozen check")
    figures = dict(report.get("figures", {}))
    figures.update(frozen.get("figures", {}))
    moved = figures.get("cells_moved")
    if isinstance(moved, dict):
        moved = moved.get("value")
    if not isinstance(moved, (int, float)):
        fail("the frozen check gives no cells_moved")

    # the variant moves one cell, so the check must refuse it
    if frozen.get("status") != "fail":
        fail("the frozen check gave %s on a layout with a moved cell" % frozen.get("status"))
    if moved <= 0:
        fail("the frozen check failed, but counted %s moved cells" % moved)
    print("PASS frozen_moved: the frozen check fails with cells_moved = %d" % moved)


if __name__ == "__main__":
    main()
