# ============================================================================
# drc_windows.py : count DRC windows checked across draws
# ============================================================================
#
# Usage: $PYTHON_EXE scripts/drc_windows.py [--cells FILE] DRC_DIR [DRC_DIR ...]
# Each DRC_DIR is the drc folder of one sign-off run. A window is placed on
# the die's grid of 26 x 13 windows by the median centre of the layers that
# its clip cuts to window size. FILE lists cells as name, x and y in um;
# the windows that hold them are listed with the draws that reached them.

import glob
import os
import statistics
import sys

import klayout.db as db

DIE_WIDTH  = 251.856
DIE_HEIGHT = 127.440
COLUMNS    = 26
ROWS       = 13

arguments = sys.argv[1:]
cells_file = None
if arguments[:1] == ["--cells"]:
    if len(arguments) < 2:
        sys.exit("usage: drc_windows.py [--cells FILE] DRC_DIR [DRC_DIR ...]")
    cells_file = arguments[1]
    arguments = arguments[2:]
if not arguments:
    sys.exit("usage: drc_windows.py [--cells FILE] DRC_DIR [DRC_DIR ...]")


def window_of(x, y):
    return (int(x // (DIE_WIDTH / COLUMNS)), int(y // (DIE_HEIGHT / ROWS)))


# Windows of each draw
draws = []
for folder in arguments:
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
        windows.add(window_of(statistics.median(xs), statistics.median(ys)))
    draws.append(windows)
    print(f"{folder}: {len(windows)} windows")

# Union
checked = set().union(*draws)
every = {(column, row) for column in range(COLUMNS) for row in range(ROWS)}
print(f"{len(checked)} of {len(every)} windows checked in {len(draws)} draws")
print("not checked (column, row):", " ".join(f"{c},{r}" for c, r in sorted(every - checked)))

# Windows of the listed cells
if cells_file:
    held = {}
    with open(cells_file) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3:
                sys.exit(f"cannot read cell line '{line.strip()}' of {cells_file}")
            held.setdefault(window_of(float(fields[1]), float(fields[2])), []).append(fields[0])
    reached = sum(1 for window in held if window in checked)
    print(f"{len(held)} windows hold the {sum(len(names) for names in held.values())} listed cells, "
          f"{reached} of them checked")
    for window in sorted(held):
        draws_here = [folder for folder, windows in zip(arguments, draws) if window in windows]
        state = f"checked in {len(draws_here)} draws" if draws_here else "not checked"
        print(f"  {window[0]},{window[1]}  {len(held[window]):3d} cells  {state}")
