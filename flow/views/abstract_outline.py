#!/usr/bin/env python3
import argparse
import decimal
import pathlib
import re
import sys


def subtract(box, cut):
    x0, y0, x1, y1 = box
    c0, d0, c1, d1 = cut
    if c0 >= x1 or c1 <= x0 or d0 >= y1 or d1 <= y0:
        return [box]
    pieces = []
    if y0 < d0:
        pieces.append((x0, y0, x1, d0))
    if d1 < y1:
        pieces.append((x0, d1, x1, y1))
    low, high = max(y0, d0), min(y1, d1)
    if x0 < c0:
        pieces.append((x0, low, c0, high))
    if c1 < x1:
        pieces.append((c1, low, x1, high))
    return pieces


def overlap_layer(tech):
    text = re.sub(r"#.*", "", tech.read_text())
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        if re.search(r"^\s*TYPE\s+OVERLAP\s*;", match.group(2), re.M):
            return match.group(1), True
    return "OVERLAP", False


def main():
    parser = argparse.ArgumentParser(
        description="Give a block's abstract LEF the outline of an L: OVERLAP shapes for the L "
                    "and every obstruction cut back to it, so that the notch is free.")
    parser.add_argument("--notch", nargs=4, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                        help="the notch in um, in the block's own coordinates")
    parser.add_argument("--tech-lef", type=pathlib.Path, required=True, help="for the name of its OVERLAP layer")
    parser.add_argument("raw", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    args = parser.parse_args()

    text = args.raw.read_text()
    units = re.search(r"^\s*DATABASE MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        sys.exit(f"abstract outline: no DATABASE MICRONS in {args.raw}")
    units = int(units.group(1))

    def to_units(word):
        return int(decimal.Decimal(word) * units)

    def to_microns(value):
        return str(decimal.Decimal(value) / units)

    macros = re.findall(r"^MACRO\s+(\S+)", text, re.M)
    if len(macros) != 1:
        sys.exit(f"abstract outline: {args.raw} holds {len(macros)} macros, not one")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", text, re.M)
    if origin and (to_units(origin.group(1)), to_units(origin.group(2))) != (0, 0):
        sys.exit("abstract outline: the macro's origin is not at 0 0")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    die = (0, 0, to_units(size.group(1)), to_units(size.group(2)))
    notch = tuple(to_units(word) for word in args.notch)
    outline = subtract(die, notch)
    if len(outline) != 2:
        sys.exit(f"abstract outline: the notch {args.notch} does not cut a corner off the die")

    # A block's LEF can't add a layer, so the chip's technology LEF must define this one.
    layer, defined = overlap_layer(args.tech_lef)
    if not defined:
        print(f"abstract outline: {args.tech_lef.name} defines no layer of type OVERLAP, "
              f"the outline is drawn on {layer}")

    # pins stay inside the L
    lines = text.splitlines()
    begin = next((index for index, line in enumerate(lines) if line.strip() == "OBS"), None)
    if begin is None:
        sys.exit(f"abstract outline: {args.raw} has no OBS")
    for line in lines[:begin]:
        match = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if match and subtract(tuple(to_units(word) for word in match.groups()), notch) != \
                [tuple(to_units(word) for word in match.groups())]:
            sys.exit(f"abstract outline: a pin shape reaches into the notch: {line.strip()}")

    # obstructions cut back to the L
    end = next(index for index in range(begin, len(lines)) if lines[index].strip() == "END")
    kept = [lines[begin], f"    LAYER {layer} ;"]
    kept += [f"     RECT  {' '.join(to_microns(value) for value in box)} ;" for box in outline]
    removed = 0
    for line in lines[begin + 1:end]:
        if re.match(r"\s*LAYER\s+\S+", line):
            kept.append(line)
            continue
        match = re.match(r"(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$", line)
        if not match:
            sys.exit(f"abstract outline: an obstruction that is not a plain RECT: {line.strip()}")
        box = tuple(to_units(word) for word in match.groups()[1:])
        pieces = subtract(box, notch)
        removed += pieces != [box]
        for piece in pieces:
            kept.append(f"{match.group(1)}RECT  {' '.join(to_microns(value) for value in piece)} ;")

    comment = [f"# L outline and obstructions outside the notch by {pathlib.Path(__file__).name}"]
    result = comment + lines[:begin] + kept + lines[end:]
    args.out.write_text("\n".join(result) + "\n")
    print(f"abstract outline: {macros[0]}, {len(outline)} {layer} shapes, "
          f"{removed} obstructions cut back to the L")


if __name__ == "__main__":
    main()
