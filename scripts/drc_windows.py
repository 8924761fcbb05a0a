#!/usr/bin/env python3
# =============================================================================
# drc_windows.py
# Die windows drawn over several DRC runs
# =============================================================================

# Each sign-off DRC run clips the GDS to a draw of the die's windows, 20 by 13,
# and leaves each clip in its drc folder. A clip holds every shape that meets its
# window, whole, so shapes reach past the window on every side. Each shape
# votes for the windows that hold it once widened by 3 um, and the clip is
# placed in the window with most votes. Straps and rails, which no widened
# window holds, do not vote. A clip whose winner holds less than half of the
# voting shapes, or ties with another window, is not placed.
# Run with the Python that has the klayout module, on the runs' output folders.

import argparse
import glob
import math
import multiprocessing
import sys
from collections import Counter

import klayout.db as db

COLUMNS = 20
ROWS = 13
WIDENING_UM = 3.0


def holding(low, high, step, count):
    """Indices of the widened windows along one axis that hold [low, high]."""
    first = max(0, math.floor((high - WIDENING_UM) / step))
    last = min(count - 1, math.floor((low + WIDENING_UM) / step))
    return [index for index in range(first, last + 1)
            if index * step - WIDENING_UM <= low and high <= (index + 1) * step + WIDENING_UM]


def window_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = top.dbbox()
    step_x = die.right / COLUMNS
    step_y = die.top / ROWS

    votes = Counter()
    voters = 0
    for index in layout.layer_indexes():
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans()).to_dtype(layout.dbu)
            shapes.next()
            columns = holding(box.left, box.right, step_x, COLUMNS)
            rows = holding(box.bottom, box.top, step_y, ROWS)
            if not columns or not rows:
                continue
            voters += 1
            for column in columns:
                for row in rows:
                    votes[(column, row)] += 1
    if not votes:
        raise ValueError(f"{path}: no shape fits a window")
    ranked = votes.most_common(2)
    window, count = ranked[0]
    if 2 * count < voters or (len(ranked) > 1 and ranked[1][1] == count):
        raise ValueError(f"{path}: no window holds most of its shapes ({ranked})")
    return window


def main():
    parser = argparse.ArgumentParser(description="Windows drawn over several sign-off DRC runs.")
    parser.add_argument("folders", nargs="+", metavar="RUN_FOLDER")
    parser.add_argument("--jobs", type=int, default=1, help="clips read side by side")
    arguments = parser.parse_args()

    drawn = set()
    with multiprocessing.Pool(arguments.jobs) as pool:
        for folder in arguments.folders:
            clips = sorted(glob.glob(f"{folder}/drc/window*.gds"))
            if not clips:
                sys.exit(f"drc windows: no window clips in {folder}/drc")
            try:
                windows = set(pool.map(window_of, clips))
            except (RuntimeError, ValueError) as error:
                sys.exit(f"drc windows: {error}")
            if len(windows) != len(clips):
                sys.exit(f"drc windows: {folder} has {len(clips)} clips in {len(windows)} windows")
            added = len(windows - drawn)
            drawn |= windows
            print(f"drc windows: {folder}: {len(windows)}, {added} not drawn before")

    print(f"drc windows: {len(drawn)} of {COLUMNS * ROWS} drawn at least once")
    missing = sorted(set((column, row) for column in range(COLUMNS) for row in range(ROWS)) - drawn)
    if missing:
        print("drc windows: never drawn: " + " ".join(f"({column},{row})" for column, row in missing))
    for row in reversed(range(ROWS)):
        print(f"drc windows: row {row:2d} " + "".join("#" if (column, row) in drawn else "." for column in range(COLUMNS)))


if __name__ == "__main__":
    main()
