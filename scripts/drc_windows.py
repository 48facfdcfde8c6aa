"""Count the distinct layout windows that sign-off's DRC runs have checked.

Each argument is the drc folder of a run (build/signoff/NAME/drc). A window
is told by the bounding box of its M3 shapes, rounded to 1 um; a window
without M3 counts on its own.
"""
import glob
import sys

import klayout.db as db

M3 = (30, 0)


def windows(folder):
    files = sorted(glob.glob(f"{folder}/window*.gds"))
    if not files:
        sys.exit(f"drc_windows: no window files in {folder}")
    found = set()
    for path in files:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        layer = layout.find_layer(*M3)
        box = db.Region(top.begin_shapes_rec(layer)).bbox() if layer is not None else db.Box()
        if box.empty():
            found.add(("no M3", path))
        else:
            grid = int(round(1.0 / layout.dbu))
            found.add((box.left // grid, box.bottom // grid, box.right // grid, box.top // grid))
    return found


if len(sys.argv) < 2:
    sys.exit("usage: drc_windows.py DRC_FOLDER...")
union = set()
for folder in sys.argv[1:]:
    seen = windows(folder)
    print(f"{folder}: {len(seen)} windows, {len(seen - union)} not seen before")
    union |= seen
print(f"windows checked in all: {len(union)}")
