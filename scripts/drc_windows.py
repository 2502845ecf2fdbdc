# ====================================================================
# drc_windows.py   Die windows covered by sign-off DRC runs
# ====================================================================

# Run as: klayout -zz -rd folders="DIR1 DIR2 ..." -r scripts/drc_windows.py
# Each folder is the drc folder of one sign-off run. A window file holds
# every shape near its window whole, so the window is taken as the centre
# of the largest layer bounds that stay within 20 um, on the grid of the
# die's columns and rows of about 10 um.

import glob
import math
import os

import pya


def window_of(path):
    layout = pya.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    columns = math.ceil(die.width() / 10)
    rows = math.ceil(die.height() / 10)
    box = None
    for index in layout.layer_indexes():
        shapes = pya.Region(top.begin_shapes_rec(index))
        if shapes.is_empty():
            continue
        bounds = shapes.bbox().to_dtype(layout.dbu)
        if bounds.width() <= 20 and bounds.height() <= 20 and (box is None or bounds.area() > box.area()):
            box = bounds
    if box is None:
        raise SystemExit(f"drc_windows: no window found in {path}")
    centre = box.center()
    column = int((centre.x - die.left) / (die.width() / columns))
    row = int((centre.y - die.bottom) / (die.height() / rows))
    return (column, row), columns * rows


covered = set()
total = None
for folder in folders.split():
    files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not files:
        raise SystemExit(f"drc_windows: no window files in {folder}")
    windows = set()
    for path in files:
        window, count = window_of(path)
        windows.add(window)
        total = count
    new = len(windows - covered)
    covered |= windows
    print(f"{folder}: {len(files)} window files, {len(windows)} windows, {new} not drawn before, "
          f"{len(covered)} of {total} covered")
print(f"covered {len(covered)} of {total} windows ({100.0 * len(covered) / total:.1f}%)")
