#!/usr/bin/env python3
import argparse
import pathlib
import sys

import klayout.db as db

# two lines 6 um wide and 60 um long, 4 um apart: under the 5 um of rule TM2.bR
LINES = [(0.0, 0.0, 6.0, 60.0), (10.0, 0.0, 16.0, 60.0)]


def main():
    parser = argparse.ArgumentParser(description="Write a GDS whose TopMetal2 breaks the wide-line spacing.")
    parser.add_argument("--map", required=True, help="the kit's GDS layer map")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    drawn = None
    for line in pathlib.Path(arguments.map).read_text().splitlines():
        fields = line.split()
        if len(fields) == 4 and fields[0] == "TopMetal2" and "NET" in fields[1].split(","):
            drawn = (int(fields[2]), int(fields[3]))
    if drawn is None:
        print(f"{arguments.map} maps no drawn TopMetal2")
        return 1

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("tm2_lines")
    layer = layout.layer(*drawn)
    for box in LINES:
        cell.shapes(layer).insert(db.DBox(*box))
    layout.write(arguments.out)
    print(f"{arguments.out}: two TopMetal2 lines on {drawn[0]}/{drawn[1]}, 6 um wide, 60 um long, 4 um apart")
    return 0


if __name__ == "__main__":
    sys.exit(main())
