#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

import klayout.db as db

# The sign-off deck clips the GDS to one window of a 10 x 10 grid over the die, keeps the
# die's boundary, and names a clip by its draw alone. A clip is placed by the median centre of
# its layers' shapes, which overhang the window on every side by about the same. Windows in the
# notch hold at most a sliver of the L's edge and are not placed.
GRID = 10


def window_of(path):
    """(row, column) of a clip, or None for a clip that holds only a sliver of the layout,
    as a window of the notch does at the L's edge."""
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
        raise ValueError(f"{path}: no layer lies inside one window")
    if max(box.width() for box in boxes) < step_x / 4 or max(box.height() for box in boxes) < step_y / 4:
        return None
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
        slivers = 0
        for path in files:
            try:
                window = window_of(path)
            except Exception as error:
                sys.exit(f"drc windows FAIL: {error}")
            if window is None:
                slivers += 1
            else:
                windows.add(window)
        union |= windows
        print(f"{folder}: {len(files)} clips, {len(windows)} windows placed, {slivers} with a sliver "
              "of the layout only: " + " ".join(f"{row}{column}" for row, column in sorted(windows)))
    print(f"windows read: {len(union)} of {GRID * GRID}")
    print("not read (row, column): " + " ".join(f"{row}{column}" for row in range(GRID)
                                                 for column in range(GRID) if (row, column) not in union))


if __name__ == "__main__":
    main()
