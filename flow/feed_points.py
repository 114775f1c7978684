#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def straps(def_path, layer):
    text = def_path.read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    found = {}
    net = None
    for line in section.splitlines():
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
            continue
        shape = re.search(rf"(?:ROUTED|NEW) {layer} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
        if shape and net:
            width, x1, y1, x2, y2 = shape.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            box = [int(value) / units for value in (x1, y1, x2, y2)]
            found.setdefault(net, []).append((int(width) / units, *box))
    return found


def in_notch(x, y, side):
    return x < side / 2 and y > side / 2


def main():
    parser = argparse.ArgumentParser(
        description="Print the feed points of [power] sources: where the package's supply meets the block's top straps.")
    parser.add_argument("--def", dest="def_path", type=pathlib.Path, required=True)
    parser.add_argument("--layer", required=True, help="top strap layer of the block")
    parser.add_argument("--side", type=float, required=True, help="side of the L's bounding box, um")
    parser.add_argument("--bumps", type=float, help="bump pitch, um: rails alternate on a checkerboard")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad size, um")
    parser.add_argument("--chip-straps", type=float, help="pitch of each rail's chip straps across the block, um")
    args = parser.parse_args()

    found = straps(args.def_path, args.layer)
    if set(found) != {"VDD", "VSS"}:
        sys.exit(f"feed_points: straps of {sorted(found)} on {args.layer}, not VDD and VSS")
    points = {"VDD": [], "VSS": []}

    # flip-chip bumps: every strap of the bump's rail under its pad
    if args.bumps:
        count = int(-(-args.side // args.bumps))
        for i in range(count):
            for j in range(count):
                x = (i + 0.5) * args.bumps
                y = (j + 0.5) * args.bumps
                if in_notch(x, y, args.side):
                    continue
                net = "VDD" if (i + j) % 2 == 0 else "VSS"
                for _, x1, y1, x2, y2 in found[net]:
                    if x1 == x2 and abs(x1 - x) <= args.pad / 2 and min(y1, y2) <= y <= max(y1, y2):
                        points[net].append((x1, y))
                    elif y1 == y2 and abs(y1 - y) <= args.pad / 2 and min(x1, x2) <= x <= max(x1, x2):
                        points[net].append((x, y1))

    # chip straps at right angles to the block's: each crossing of one rail carries a via
    if args.chip_straps:
        for net, offset in (("VDD", 0.25), ("VSS", 0.75)):
            position = offset * args.chip_straps
            while position < args.side:
                for _, x1, y1, x2, y2 in found[net]:
                    if x1 == x2 and min(y1, y2) <= position <= max(y1, y2):
                        points[net].append((x1, round(position, 3)))
                    elif y1 == y2 and min(x1, x2) <= position <= max(x1, x2):
                        points[net].append((round(position, 3), y1))
                position += args.chip_straps

    for net in ("VDD", "VSS"):
        if not points[net]:
            sys.exit(f"feed_points: no feed point on {net}")
        entries = ", ".join(f'["{args.layer}", {x:g}, {y:g}]' for x, y in sorted(set(points[net])))
        print(f"sources.{net} = [{entries}]")


if __name__ == "__main__":
    main()
