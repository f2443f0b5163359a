#!/usr/bin/env python3
# ----------------------------------------------------------------
# drc_windows.py
# Die windows checked by sampled DRC runs
# ----------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

import klayout.db as kdb

COLUMNS = 23
ROWS = 13

# The cut layouts keep every shape that touches the window or its halo of
# about 0.6 um whole, so rails and straps reach far outside it. The window
# is the grid cell, grown by HALO_UM, that nearly every kept shape touches.
# Some cuts also keep one small cell of 31 shapes away from the window, so
# up to MAX_STRAY shapes may miss it, and the next cell must miss MIN_GAP
# more to avoid taking a neighbour.
HALO_UM = 1.0
MAX_STRAY = 50
MIN_GAP = 200


def window_files(folder):
    paths = glob.glob(os.path.join(folder, "drc", "window*.gds"))
    number = re.compile(r"window(\d+)\.gds$")
    return sorted((p for p in paths if number.search(p)),
                  key=lambda p: int(number.search(p).group(1)))


def touched(low, high, origin, pitch, halo, count):
    first = max(0, int((low - origin - halo) // pitch))
    last = min(count - 1, int((high - origin + halo) // pitch))
    return first, last


def find_window(path):
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.bbox()
    pitch_x = die.width() / COLUMNS
    pitch_y = die.height() / ROWS
    halo = HALO_UM / layout.dbu

    column_votes = [0] * (COLUMNS + 1)
    row_votes = [0] * (ROWS + 1)
    shapes = 0
    for layer in layout.layer_indexes():
        for shape in top.begin_shapes_rec(layer).each():
            box = shape.shape().bbox().transformed(shape.trans())
            first, last = touched(box.left, box.right, die.left, pitch_x,
                                  halo, COLUMNS)
            column_votes[first] += 1
            column_votes[last + 1] -= 1
            first, last = touched(box.bottom, box.top, die.bottom, pitch_y,
                                  halo, ROWS)
            row_votes[first] += 1
            row_votes[last + 1] -= 1
            shapes += 1
    if shapes == 0:
        raise ValueError(f"{path}: the cut layout holds no shape")

    def nearest(votes, count):
        running, misses = 0, []
        for index in range(count):
            running += votes[index]
            misses.append(shapes - running)
        ranked = sorted(range(count), key=lambda i: misses[i])
        return ranked[0], misses[ranked[0]], misses[ranked[1]]

    column, column_miss, column_next = nearest(column_votes, COLUMNS)
    row, row_miss, row_next = nearest(row_votes, ROWS)
    if (max(column_miss, row_miss) > MAX_STRAY
            or min(column_next - column_miss, row_next - row_miss) < MIN_GAP):
        raise ValueError(f"{path}: no single window holds the {shapes} "
                         f"shapes (column {column} misses {column_miss}, "
                         f"next {column_next}; row {row} misses {row_miss}, "
                         f"next {row_next})")
    return column, row


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+",
                        help="--out folders of drc runs, in seed order")
    args = parser.parse_args()

    seen = set()
    for folder in args.folders:
        paths = window_files(folder)
        if not paths:
            sys.exit(f"drc_windows: FAIL {folder} holds no drc/window*.gds")
        try:
            windows = [find_window(path) for path in paths]
        except (OSError, RuntimeError, ValueError) as error:
            sys.exit(f"drc_windows: FAIL {error}")
        distinct = set(windows)
        if len(distinct) != len(windows):
            sys.exit(f"drc_windows: FAIL {folder} has two cut layouts of "
                     "one window")
        new = distinct - seen
        seen |= distinct

        print(f"{folder}: {len(distinct)} windows, {len(new)} new")
        for column, row in sorted(distinct, key=lambda w: (w[1], w[0])):
            mark = "  new" if (column, row) in new else ""
            print(f"  column {column:2d} row {row:2d}{mark}")

    print(f"union: {len(seen)} of {COLUMNS * ROWS} windows")


if __name__ == "__main__":
    main()
