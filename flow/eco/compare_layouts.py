#!/usr/bin/env python3
"""Cells, utilization and wire of the release's final layout against the ECO's: cells added,
removed and resized by class, utilization of the L and of the rows along the notch's inner
edges, and the routed wire length."""
import argparse
import collections
import re
import sys
from pathlib import Path


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    """Components (master, x, y, status), die side and routed wire length in um."""
    components = {}
    units = None
    die = None
    wire = 0
    section = None
    previous = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            die = max(numbers)
        elif words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            match = re.search(r"\+ (PLACED|FIXED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                components[words[1].replace("\\", "")] = (words[2], int(match.group(2)), int(match.group(3)),
                                                          match.group(1))
            else:
                components[words[1].replace("\\", "")] = (words[2], None, None, None)
        elif section == "NETS":
            if words[0] == "-" or re.search(r"\b(ROUTED|NEW|FIXED|COVER)\b", line):
                previous = None
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", line):
                if previous is None:
                    point = (int(x), int(y))
                else:
                    point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                    wire += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                previous = point
    if units is None or die is None:
        sys.exit(f"compare_layouts: no units or die area in {path}")
    return components, die / units, wire / units, units


def cell_class(name, master):
    if name.startswith("u_regs.phi_mask"):
        return "mask flops"
    if name.startswith("eco_tie"):
        return "tie cells of the new flops"
    if name.startswith("eco_"):
        return "copied cone logic"
    if re.search(r"(?i)fill|tap|decap|antenna|diode", master):
        return "physical"
    if re.match(r"(?i)(BUF|HB|INV|sg13g2_buf|sg13g2_dly|sg13g2_inv)", master):
        return "repair buffers and inverters"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--strip", type=float, required=True, help="width of the notch-edge strip, um")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    before, side, wire_before, units = read_def(args.release)
    after, _, wire_after, _ = read_def(args.eco)
    half = side / 2

    def physical(master):
        return bool(re.search(r"(?i)fill|tap|decap", master))

    def area(components, box=None):
        total = 0.0
        for name, (master, x, y, _) in components.items():
            if x is None or physical(master):
                continue
            if master not in sizes:
                sys.exit(f"compare_layouts: no LEF size of {master}")
            width, height = sizes[master]
            cx = x / units + width / 2
            cy = y / units + height / 2
            if box is None or (box[0] <= cx < box[2] and box[1] <= cy < box[3]):
                total += width * height
        return total

    # The notch is the quadrant north of the west arm; its inner edges are x = s/2 above the
    # centre and y = s/2 left of it. The strip takes the rows of the arms along them.
    strips = [(half, half, half + args.strip, side), (0, half - args.strip, half, half)]
    l_area = side * side * 3 / 4
    strip_area = sum((b[2] - b[0]) * (b[3] - b[1]) for b in strips)

    added = [name for name in after if name not in before]
    removed = [name for name in before if name not in after]
    resized = [name for name in after if name in before and after[name][0] != before[name][0]
               and not physical(after[name][0])]
    moved = [name for name in after if name in before and after[name][1:3] != before[name][1:3]
             and not physical(after[name][0])]

    print(f"die side {side:.2f} um, notch-edge strip {args.strip} um wide")
    print(f"cells before {sum(not physical(m) for m, *_ in before.values())} after "
          f"{sum(not physical(m) for m, *_ in after.values())}")
    for label, names, table in (("added", added, after), ("removed", removed, before)):
        counts = collections.Counter(cell_class(name, table[name][0]) for name in names
                                     if not physical(table[name][0]))
        for kind, count in sorted(counts.items()):
            print(f"{label} {kind} {count}")
    print(f"resized {len(resized)}")
    print(f"moved {len(moved)}")
    for label, components in (("before", before), ("after", after)):
        strip = sum(area(components, box) for box in strips)
        print(f"utilization_L {label} {100 * area(components) / l_area:.2f}%")
        print(f"utilization_notch_edge {label} {100 * strip / strip_area:.2f}%")
    print(f"wire_um before {wire_before:.0f} after {wire_after:.0f} "
          f"({100 * (wire_after - wire_before) / wire_before:+.2f}%)")


if __name__ == "__main__":
    main()
