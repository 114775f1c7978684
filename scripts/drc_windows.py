#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

import klayout.db as db

# The sign-off deck clips the GDS to one window of a 10 x 10 grid over the die, keeps the
# die's boundary, and names a clip by its draw alone. A clip is placed by the median centre of
# its layers' shapes, which overhang the window on every side by about the same. Windows of
# the notch hold at most the shapes that cross its edge, and those away from the L nothing,
# so that their clips can't be placed.
GRID = 10


def in_notch(row, column):
    return row >= GRID // 2 and column < GRID // 2


def window_of(path):
    """(row, column) of a clip; "empty" for a clip without shapes, as deep in the notch."""
    layout = db.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    die = top.dbbox()
    step_x = die.width() / GRID
    step_y = die.height() / GRID
    boxes = []
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if not box.empty() and box.width() < 1.5 * step_x and box.height() < 1.5 * step_y:
            boxes.append(box)
    if not boxes:
        return "empty"
    content = db.DBox()
    for box in boxes:
        content += box
    if content.width() < step_x / 4 or content.height() < step_y / 4:
        # A notch window next to the L holds only the shapes of the L that reach into its
        # halo, a strip along the edge. It is the notch window whose centre lies nearest.
        centre = content.center()
        found = min((centre.distance(db.DPoint(die.left + (column + 0.5) * step_x,
                                                die.bottom + (row + 0.5) * step_y)), row, column)
                    for row in range(GRID) for column in range(GRID) if in_notch(row, column))
        if found[0] > 0.75 * max(step_x, step_y):
            raise ValueError(f"{path}: a sliver of the layout at {content} lies next to no notch window")
        return found[1], found[2]
    centres_x = sorted(box.center().x for box in boxes)
    centres_y = sorted(box.center().y for box in boxes)
    column = int((centres_x[len(centres_x) // 2] - die.left) / step_x)
    row = int((centres_y[len(centres_y) // 2] - die.bottom) / step_y)
    return row, column


def main():
    parser = argparse.ArgumentParser(description="windows of the die that sign-off's DRC runs read")
    parser.add_argument("folders", nargs="+", type=pathlib.Path, help="the drc folders of sign-off runs")
    args = parser.parse_args()
    union = set()
    for folder in args.folders:
        files = sorted(folder.glob("window*.gds"), key=lambda p: int(re.findall(r"\d+", p.name)[-1]))
        if not files:
            sys.exit(f"drc windows FAIL: {folder} holds no window GDS")
        windows = set()
        empty = 0
        for path in files:
            try:
                window = window_of(path)
            except Exception as error:
                sys.exit(f"drc windows FAIL: {error}")
            if window == "empty":
                empty += 1
            else:
                windows.add(window)
        union |= windows
        print(f"{folder}: {len(files)} clips, {len(windows)} windows placed, {empty} empty: "
              + " ".join(f"{row}{column}" for row, column in sorted(windows)))
    layout_windows = [(row, column) for row in range(GRID) for column in range(GRID) if not in_notch(row, column)]
    print(f"windows read: {len(union)} of {GRID * GRID}, "
          f"{sum(window in union for window in layout_windows)} of the L's {len(layout_windows)}")
    print("not read (row, column): " + " ".join(f"{row}{column}" for row in range(GRID)
                                                 for column in range(GRID) if (row, column) not in union))


if __name__ == "__main__":
    main()
