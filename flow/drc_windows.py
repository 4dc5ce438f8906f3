#!/usr/bin/env python3
"""Counts the windows of the die that sign-off's drc check ran its deck on.

Sign-off cuts the die into a grid of windows (42 x 9 for this die, 378 in all) and runs the deck on
a draw of them, each written as window<N>.gds in its drc folder with the shapes near the window.
This script takes, for each layer of such a layout, the centre of the layer's bounding box, and
names the grid window that most layers put their centre in; a layout where fewer than half the
layers agree stops it. With several folders (other draws with --seed) it prints how many distinct
windows they cover together.

Usage: drc_windows.py COLUMNS ROWS DRC_FOLDER [DRC_FOLDER ...]
"""
import collections
import glob
import math
import os
import sys

import klayout.db as db


def window_of(path, columns, rows):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{path}: {len(tops)} top cells")
    top = tops[0]
    die = top.dbbox()
    width = die.width() / columns
    height = die.height() / rows
    votes = collections.Counter()
    for index in layout.layer_indexes():
        box = db.Region(top.begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
        if box.empty() or box == die:
            continue
        centre = box.center()
        votes[(math.floor((centre.x - die.left) / width), math.floor((centre.y - die.bottom) / height))] += 1
    if not votes:
        sys.exit(f"{path}: no shapes inside the die")
    window, count = votes.most_common(1)[0]
    if 2 * count < sum(votes.values()):
        sys.exit(f"{path}: no window holds the centre of half the layers ({dict(votes)})")
    return window


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    columns, rows = int(sys.argv[1]), int(sys.argv[2])
    union = set()
    for folder in sys.argv[3:]:
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            sys.exit(f"no window layouts in {folder}")
        found = {window_of(path, columns, rows) for path in files}
        if len(found) != len(files):
            sys.exit(f"{folder}: {len(files)} layouts fall in {len(found)} windows")
        new = len(found - union)
        union |= found
        print(f"{folder}: {len(files)} windows, {new} not in the folders before it")
    print(f"together: {len(union)} of {columns * rows} windows")


if __name__ == "__main__":
    main()
