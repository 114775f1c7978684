#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a routed DEF with a wire on a held layer added to one net.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--net", required=True)
    parser.add_argument("--layer", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = pathlib.Path(arguments.def_file).read_text()
    pattern = re.compile(r"(\n    - " + re.escape(arguments.net) + r" [^;]*?\+ ROUTED \S+ \( )(-?\d+) (-?\d+)( \)[^;]*?)( ;)")
    match = pattern.search(text)
    if match is None:
        sys.exit(f"held_wire_def: no routed net {arguments.net} in {arguments.def_file}")
    x, y = int(match.group(2)), int(match.group(3))
    wire = f"\n      NEW {arguments.layer} ( {x} {y} ) ( {x} {y + 1000} )"
    changed = text[:match.end(4)] + wire + text[match.end(4):]
    pathlib.Path(arguments.out).write_text(changed)
    print(f"{arguments.out}: net {arguments.net} has a wire on {arguments.layer} at ( {x} {y} )")


if __name__ == "__main__":
    main()
