#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF with one pin moved in x.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--dx", type=int, required=True, help="move in database units")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = pathlib.Path(arguments.def_file).read_text()
    pattern = re.compile(r"(\n    - " + re.escape(arguments.pin) + r" [^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) (\w+))")
    match = pattern.search(text)
    if match is None:
        sys.exit(f"moved_pin_def: no placed pin {arguments.pin} in {arguments.def_file}")
    x, y, orient = int(match.group(2)) + arguments.dx, int(match.group(3)), match.group(5)
    moved = text[:match.start()] + match.group(1) + f"{x} {y}" + match.group(4) + text[match.end():]
    pathlib.Path(arguments.out).write_text(moved)
    print(f"{arguments.out}: pin {arguments.pin} moved to ( {x} {y} ) {orient}")


if __name__ == "__main__":
    main()
