#!/usr/bin/env python3
"""Cells, utilization and wire of the release's final layout against the ECO's: cells added,
removed and resized by class, utilization of the L and of the rows along the notch's inner
edges, the routed wire length, and with the ECO stage's edits the masking gates' area and
distance from their registers and the wire of new nets and of released nets whose pins
changed."""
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


def read_def(path, nets=None):
    """Components (master, x, y, status), die side and routed wire length in um. With a dict
    for nets, each net's pins and wire length are kept there."""
    components = {}
    units = None
    die = None
    wire = 0
    section = None
    previous = None
    net = None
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
            if words[0] == "-":
                net = words[1].replace("\\", "")
                if nets is not None:
                    nets[net] = [set(), 0]
            if words[0] == "-" or re.search(r"\b(ROUTED|NEW|FIXED|COVER)\b", line):
                previous = None
            if nets is not None and not re.search(r"\b(ROUTED|NEW|FIXED|COVER)\b", line):
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line):
                    if not re.fullmatch(r"-?\d+|\*", inst):
                        nets[net][0].add((inst.replace("\\", ""), pin))
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", line):
                if previous is None:
                    point = (int(x), int(y))
                else:
                    point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                    length = abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                    wire += length
                    if nets is not None:
                        nets[net][1] += length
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
    parser.add_argument("--edits", help="edits.tcl of the ECO stage, for the masking gates and nets")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    nets_before = {} if args.edits else None
    nets_after = {} if args.edits else None
    before, side, wire_before, units = read_def(args.release, nets_before)
    after, _, wire_after, _ = read_def(args.eco, nets_after)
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
        print(f"utilization_notch_edge {label} {100 * strip / strip_area:.2f}% cell_area_um2 {strip:.2f}")
    print(f"wire_um before {wire_before:.0f} after {wire_after:.0f} "
          f"({100 * (wire_after - wire_before) / wire_before:+.2f}%)")
    if args.edits:
        report_edits(args.edits, before, after, nets_before, nets_after, sizes, units, strips)


def report_edits(edits, before, after, nets_before, nets_after, sizes, units, strips):
    """Masking gates: the new cell on the D net of each changed input register. Nets: new
    nets, and released nets whose pins changed, with their wire before and after."""
    text = Path(edits).read_text()
    block = re.search(r"set eco_changed \{\n(.*?)\n\}", text, re.S)
    if not block:
        sys.exit(f"compare_layouts: no eco_changed in {edits}")
    pins_of = {}
    for net, (pins, _) in nets_after.items():
        for inst, pin in pins:
            pins_of[(inst, pin)] = net
    distances = []
    gates_area = 0.0
    gates_in_strip = 0
    registers_in_strip = 0
    strip_gates_area = 0.0
    for register, pin in re.findall(r"^\s*\{\{([^}]*)\} (\S+) ", block.group(1), re.M):
        if register.startswith("u_regs."):
            continue
        net = pins_of.get((register, pin))
        if net is None:
            sys.exit(f"compare_layouts: no net on {register}/{pin}")
        drivers = [inst for inst, _ in nets_after[net][0] if inst != register and inst not in before]
        if len(drivers) != 1:
            sys.exit(f"compare_layouts: {len(drivers)} new cells on the D net of {register}")
        gate = after[drivers[0]]
        width, height = sizes[gate[0]]
        gates_area += width * height
        cx = gate[1] / units + width / 2
        cy = gate[2] / units + height / 2
        gates_in_strip += any(b[0] <= cx < b[2] and b[1] <= cy < b[3] for b in strips)
        rwidth, rheight = sizes[after[register][0]]
        rx = after[register][1] / units + rwidth / 2
        ry = after[register][2] / units + rheight / 2
        if any(b[0] <= rx < b[2] and b[1] <= ry < b[3] for b in strips):
            registers_in_strip += 1
            strip_gates_area += width * height
        distances.append((abs(gate[1] - after[register][1]) + abs(gate[2] - after[register][2])) / units)
    distances.sort()
    print(f"masking_gates {len(distances)} area_um2 {gates_area:.2f} in_strip {gates_in_strip}, "
          f"their registers in_strip {registers_in_strip}, whose gates' area_um2 {strip_gates_area:.2f}")
    print(f"masking_gate_distance_um mean {sum(distances) / len(distances):.2f} "
          f"median {distances[len(distances) // 2]:.2f} max {distances[-1]:.2f}")
    new = [net for net in nets_after if net not in nets_before]
    changed = [net for net in nets_after if net in nets_before and nets_after[net][0] != nets_before[net][0]]
    print(f"new_nets {len(new)} wire_um {sum(nets_after[n][1] for n in new) / units:.0f}")
    print(f"changed_released_nets {len(changed)} wire_um before "
          f"{sum(nets_before[n][1] for n in changed) / units:.0f} after "
          f"{sum(nets_after[n][1] for n in changed) / units:.0f}")


if __name__ == "__main__":
    main()
