# ============================================================================
# drc_windows.py : count DRC windows checked across draws
# ============================================================================
#
# Usage: $PYTHON_EXE scripts/drc_windows.py DRC_DIR [DRC_DIR ...]
# Each DRC_DIR is the drc folder of one sign-off run. A window is placed on
# the die's grid of 26 x 13 windows by the median centre of the layers that
# its clip cuts to window size.

import glob
import os
import statistics
import sys

import klayout.db as db

DIE_WIDTH  = 251.856
DIE_HEIGHT = 127.440
COLUMNS    = 26
ROWS       = 13

if len(sys.argv) < 2:
    sys.exit("usage: drc_windows.py DRC_DIR [DRC_DIR ...]")

# Windows of each draw
draws = []
for folder in sys.argv[1:]:
    clips = glob.glob(os.path.join(folder, "window*.gds"))
    if not clips:
        sys.exit(f"no window clips in {folder}")
    windows = set()
    for clip in clips:
        layout = db.Layout()
        layout.read(clip)
        top = layout.top_cell()
        xs = []
        ys = []
        for layer in layout.layer_indexes():
            region = db.Region(top.begin_shapes_rec(layer))
            if region.is_empty():
                continue
            box = region.bbox().to_dtype(layout.dbu)
            if box.width() < 16 and box.height() < 16:
                xs.append(box.center().x)
                ys.append(box.center().y)
        if not xs:
            sys.exit(f"window of {clip} could not be placed")
        column = int(statistics.median(xs) // (DIE_WIDTH / COLUMNS))
        row = int(statistics.median(ys) // (DIE_HEIGHT / ROWS))
        windows.add((column, row))
    draws.append(windows)
    print(f"{folder}: {len(windows)} windows")

# Union
checked = set().union(*draws)
every = {(column, row) for column in range(COLUMNS) for row in range(ROWS)}
print(f"{len(checked)} of {len(every)} windows checked in {len(draws)} draws")
print("not checked (column, row):", " ".join(f"{c},{r}" for c, r in sorted(every - checked)))
