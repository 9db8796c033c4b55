import argparse
import re
import sys

PLACED = re.compile(r"^(\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\).*)$")
SKIPPED = re.compile(r"^(FILL|DECAP|TAP|fakeram|fakeregfile)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cell", help="instance to move; the first logic cell by default")
    args = parser.parse_args()

    lines = open(args.def_file).read().split("\n")
    step = None
    for line in lines:
        words = line.split()
        if words[:1] == ["ROW"] and "STEP" in words:
            step = int(words[words.index("STEP") + 1])
            break
    if step is None:
        sys.exit("move_cell: no ROW with a STEP in %s" % args.def_file)

    # one standard cell, by one site to the east
    inside = False
    moved = None
    for index, line in enumerate(lines):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        match = PLACED.match(line) if inside else None
        if not match:
            continue
        name, master = match.group(2), match.group(3)
        if args.cell and name != args.cell:
            continue
        if not args.cell and (SKIPPED.match(master) or name.startswith(("FILL", "spare_"))):
            continue
        x = int(match.group(4))
        lines[index] = "%s%d%s" % (match.group(1), x + step, match.group(5))
        moved = (name, master, x, x + step)
        break
    if moved is None:
        sys.exit("move_cell: no cell to move in %s" % args.def_file)

    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    print("move_cell: %s (%s) from x %d to %d" % moved)


if __name__ == "__main__":
    main()
