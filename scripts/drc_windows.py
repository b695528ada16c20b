import argparse
import glob
import os
import re
import sys

import klayout.db as db

# Which of the nets that an ECO routed again lie in the windows that sign-off's DRC sampled. A
# window's GDS keeps whole the wires and cells that cross it, so its extent is taken across the
# vertical M5 wires (x) and along the horizontal M6 wires (y), the M7 and M4 wires where those
# are missing. A net's wiring is the points of its routed segments and vias in the DEF.
parser = argparse.ArgumentParser()
parser.add_argument("--drc", required=True, help="sign-off's drc folder, with window*.gds")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--nets", required=True, help="TSV of the changed nets, name first")
args = parser.parse_args()

paths = sorted(glob.glob(os.path.join(args.drc, "window*.gds")))
if not paths:
    sys.exit(f"drc_windows: no window GDS in {args.drc}")
windows = []
for path in paths:
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"drc_windows: {path} has no single top cell")

    def extent(numbers):
        for number in numbers:
            index = layout.find_layer(number, 0)
            if index is not None and not tops[0].dbbox_per_layer(index).empty():
                return tops[0].dbbox_per_layer(index)
        sys.exit(f"drc_windows: {path} has none of the layers {numbers}")

    across = extent((50, 70))
    along = extent((60, 40))
    windows.append(db.DBox(across.left, along.bottom, across.right, along.top))
    if windows[-1].width() > 15 or windows[-1].height() > 15:
        sys.exit(f"drc_windows: {path} gives a window of {windows[-1]}, larger than one sample")

# A net that the change removed has no wiring left to check.
rows = [line.split("\t") for line in open(args.nets).read().splitlines()[1:] if line.strip()]
names = [row[0] for row in rows if len(row) < 2 or row[1] != "removed"]
removed = len(rows) - len(names)
if not names:
    sys.exit(f"drc_windows: no net in {args.nets}")
text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
start, end = text.find("\nNETS "), text.find("\nEND NETS")
if start < 0 or end < 0:
    sys.exit(f"drc_windows: no NETS section in {args.def_file}")
nets = text[start:end]

covered = 0
empty = []
total_points = 0
total_inside = 0
print(f"{len(windows)} windows; net, wiring points inside a window / all")
for name in names:
    begin = nets.find(f"\n    - {name} ")
    if begin < 0:
        sys.exit(f"drc_windows: net {name} not in {args.def_file}")
    entry = nets[begin:nets.find(";", begin)]
    points = []
    for x, y in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", entry):
        previous = points[-1] if points else (0, 0)
        points.append((previous[0] if x == "*" else int(x) / units, previous[1] if y == "*" else int(y) / units))
    # A net that the ECO created and then left without pins has nothing to route; it is
    # reported and left out of the count. A net with pins and no wiring fails.
    if not points and "(" not in entry:
        empty.append(name)
        print(f"{name}\tno pins, no wiring")
        continue
    if not points:
        sys.exit(f"drc_windows: net {name} has no wiring")
    inside = sum(1 for x, y in points if any(w.contains(db.DPoint(x, y)) for w in windows))
    total_points += len(points)
    total_inside += inside
    covered += inside > 0
    print(f"{name}\t{inside}/{len(points)}")
print(f"nets with wiring in a sampled window: {covered} of {len(names) - len(empty)} "
      f"({len(empty)} without pins, {removed} removed nets not looked up); "
      f"wiring points inside: {total_inside} of {total_points}")
