#!/usr/bin/env python3
"""Counts the windows of the die that sign-off's drc check ran its deck on.

Sign-off cuts the die into a grid of windows (42 x 9 for this die, 378 in all) and runs the deck on
a draw of them, each written as window<N>.gds in its drc folder with the shapes near the window.
This script takes, for each layer of such a layout, the centre of the layer's bounding box, and
names the grid window that most layers put their centre in; a layout where fewer than half the
layers agree stops it. With several folders (other draws with --seed) it prints how many distinct
windows they cover together.

With --need FILE, whose lines end in a box "x0 y0 x1 y1" in microns (as flow/eco_changes.py
writes them), it also names every window that such a box touches and no folder covered, and fails
when there is one.

Usage: drc_windows.py COLUMNS ROWS DRC_FOLDER [DRC_FOLDER ...] [--need FILE]
"""
import collections
import glob
import math
import os
import sys

import klayout.db as db


def die_of(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{path}: {len(tops)} top cells")
    return layout, tops[0], tops[0].dbbox()


def needed_windows(path, die, columns, rows):
    width = die.width() / columns
    height = die.height() / rows
    needed = collections.defaultdict(list)
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) < 4:
                sys.exit(f"{path}: unreadable line: {line.strip()}")
            x0, y0, x1, y1 = (float(word) for word in words[-4:])
            first_column = max(0, math.floor((x0 - die.left) / width))
            last_column = min(columns - 1, math.floor((x1 - die.left) / width))
            first_row = max(0, math.floor((y0 - die.bottom) / height))
            last_row = min(rows - 1, math.floor((y1 - die.bottom) / height))
            for column in range(first_column, last_column + 1):
                for row in range(first_row, last_row + 1):
                    needed[(column, row)].append(" ".join(words[:-4]))
    if not needed:
        sys.exit(f"{path}: no boxes")
    return needed


def window_of(path, columns, rows):
    layout, top, die = die_of(path)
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
    arguments = sys.argv[1:]
    need = None
    if "--need" in arguments:
        index = arguments.index("--need")
        if index + 1 >= len(arguments):
            sys.exit(__doc__)
        need = arguments[index + 1]
        arguments = arguments[:index] + arguments[index + 2:]
    if len(arguments) < 3:
        sys.exit(__doc__)
    columns, rows = int(arguments[0]), int(arguments[1])
    union = set()
    die = None
    for folder in arguments[2:]:
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            sys.exit(f"no window layouts in {folder}")
        found = {window_of(path, columns, rows) for path in files}
        if die is None:
            die = die_of(files[0])[2]
        if len(found) != len(files):
            sys.exit(f"{folder}: {len(files)} layouts fall in {len(found)} windows")
        new = len(found - union)
        union |= found
        print(f"{folder}: {len(files)} windows, {new} not in the folders before it")
    print(f"together: {len(union)} of {columns * rows} windows")
    if need is not None:
        needed = needed_windows(need, die, columns, rows)
        missing = sorted(set(needed) - union)
        print(f"needed: {len(needed)} windows hold a changed cell or wire, {len(needed) - len(missing)} of them covered")
        for window in missing:
            names = needed[window]
            print(f"  window column {window[0]} row {window[1]} not covered: {len(names)} changes, first {names[0]}")
        if missing:
            sys.exit(1)


if __name__ == "__main__":
    main()
