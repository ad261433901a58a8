#!/usr/bin/env python3
"""Counts which windows of a die the sign-off's drc runs drew, from the window clips in their folders.

The sign-off's drc runs its deck on a drawn sample of the die's windows of about 10 um, one clip each
(drc/window*.gds). This script takes the windows to be ceil(width / 10 um) x ceil(height / 10 um) equal parts of
the die; that is an assumption read from the clips, not from the sign-off, and it gives the window counts that the
sign-off prints (182 for the stripe, 2,080 for the release 1.2 top). Each clip holds the layout inside its window and a small
margin; the clip's window is taken as the one that holds the median centre of its layers' extents, counted over
the layers that stay within 15 um. Were the assumption wrong, clips would fall into wrong or shared windows and the
count would be off. This judges nothing: it lists the windows that the given runs drew together, so
that a record can say how much of the die was checked. Exits 1 where a folder has no clip or a clip cannot be
placed.

    $PYTHON_EXE scripts/drc_windows.py build/signoff/nae_stripe build/signoff/stripe-drc-s1 ...
"""

import glob
import math
import os
import statistics
import sys

import klayout.db as db


def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    xs, ys = [], []
    for index in layout.layer_indexes():
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox()
        if box.width() * layout.dbu < 15:
            xs.append((box.left + box.right) / 2 * layout.dbu)
        if box.height() * layout.dbu < 15:
            ys.append((box.bottom + box.top) / 2 * layout.dbu)
    if not xs or not ys:
        raise ValueError(f"{path}: no layer lies within one window")
    columns, rows = math.ceil(die.width() / 10 - 1e-9), math.ceil(die.height() / 10 - 1e-9)
    x, y = statistics.median(xs), statistics.median(ys)
    column = min(columns - 1, int((x - die.left) / (die.width() / columns)))
    row = min(rows - 1, int((y - die.bottom) / (die.height() / rows)))
    return (die.width(), die.height(), columns, rows), (column, row)


def main():
    if len(sys.argv) < 2:
        print("usage: drc_windows.py RUN_FOLDER...", file=sys.stderr)
        return 1
    drawn, dies = {}, set()
    for folder in sys.argv[1:]:
        clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
        if not clips:
            print(f"drc windows: {folder} has no window clip: MISS")
            return 1
        try:
            for clip in clips:
                die, window = window_of(clip)
                dies.add(die)
                drawn.setdefault(window, set()).add(os.path.basename(folder.rstrip("/")))
        except (ValueError, RuntimeError) as error:
            print(f"drc windows: {error}: MISS")
            return 1
        print(f"{os.path.basename(folder.rstrip('/'))}: {len(clips)} windows")
    if len(dies) != 1:
        print(f"drc windows: the runs judged different dies {sorted(dies)}: MISS")
        return 1
    width, height, columns, rows = dies.pop()
    print(f"drc windows: {len(drawn)} of the {columns} x {rows} = {columns * rows} windows of the "
          f"{width:.3f} x {height:.3f} um die drawn by {len(sys.argv) - 1} runs")
    missing = [(column, row) for row in range(rows) for column in range(columns) if (column, row) not in drawn]
    print("not drawn (column, row from the lower left): " + (" ".join(f"{c},{r}" for c, r in missing) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
