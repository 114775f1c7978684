#!/usr/bin/env python3
import argparse
import decimal
import pathlib
import re
import sys


def lef_pins(text, prefix):
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        if not match.group(1).startswith(prefix):
            continue
        layer = re.search(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.M)
        boxes = re.findall(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", match.group(2), re.M)
        if not layer or len(boxes) != 1:
            sys.exit(f"notch top: pin {match.group(1)} is not one rectangle on one layer")
        pins[match.group(1)] = (layer.group(1), tuple(decimal.Decimal(word) for word in boxes[0]))
    return pins


def def_figures(text):
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(word) for word in re.search(r"^DIEAREA\s*\(\s*(-?\d+) (-?\d+) \)\s*\(\s*(-?\d+) (-?\d+) \)",
                                           text, re.M).groups()]
    blockages = text[text.index("\nBLOCKAGES"):text.index("\nEND BLOCKAGES")] if "\nBLOCKAGES" in text else ""
    notches = re.findall(r"- PLACEMENT\s+RECT\s*\(\s*(-?\d+) (-?\d+) \)\s*\(\s*(-?\d+) (-?\d+) \)", blockages)
    if len(notches) != 1:
        sys.exit(f"notch top: the block's DEF has {len(notches)} placement blockages, not one notch")
    rows_and_tracks = re.findall(r"^(?:ROW|TRACKS) .*$", text, re.M)
    return units, die, [int(word) for word in notches[0]], rows_and_tracks


def main():
    parser = argparse.ArgumentParser(
        description="Write a test top: the block at the origin, a receiver block in its notch whose "
                    "outputs face the tower inputs across a channel, and a net for each tower input.")
    parser.add_argument("--block-lef", type=pathlib.Path, required=True, help="the abstract under test")
    parser.add_argument("--block-def", type=pathlib.Path, required=True,
                        help="the layout, for its notch, rows and tracks")
    parser.add_argument("--channel", type=decimal.Decimal, required=True, help="um between the blocks")
    parser.add_argument("--inputs", default="tower_in_")
    parser.add_argument("--count", type=int, required=True, help="tower inputs expected")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="folder of receiver.lef and notch_top.def")
    args = parser.parse_args()

    block_lef = args.block_lef.read_text()
    block = re.search(r"^MACRO\s+(\S+)", block_lef, re.M).group(1)
    pins = lef_pins(block_lef, args.inputs)
    if len(pins) != args.count:
        sys.exit(f"notch top: {args.block_lef} has {len(pins)} pins named {args.inputs}*, not {args.count}")
    units, die, notch, rows_and_tracks = def_figures(args.block_def.read_text())

    def to_units(value):
        return int(value * units)

    def to_microns(value):
        return str(decimal.Decimal(value) / units)

    # receiver in the notch, drawn back from its inner edges by the channel
    channel = to_units(args.channel)
    x0, y0, x1, y1 = notch
    inner = {"south": y0 > die[1], "north": y1 < die[3], "west": x0 > die[0], "east": x1 < die[2]}
    receiver = [x0 + channel * inner["west"], y0 + channel * inner["south"],
                x1 - channel * inner["east"], y1 - channel * inner["north"]]
    width, height = receiver[2] - receiver[0], receiver[3] - receiver[1]

    # each tower input faces an output of the receiver across the channel
    outputs = {}
    for name, (layer, box) in sorted(pins.items()):
        left, bottom, right, top = (to_units(value) for value in box)
        if inner["south"] and top == y0 and x0 <= left and right <= x1:
            shape = (left - receiver[0], 0, right - receiver[0], top - bottom)
        elif inner["east"] and left == x1 and y0 <= bottom and top <= y1:
            shape = (width - (right - left), bottom - receiver[1], width, top - receiver[1])
        elif inner["north"] and bottom == y1 and x0 <= left and right <= x1:
            shape = (left - receiver[0], height - (top - bottom), right - receiver[0], height)
        elif inner["west"] and right == x0 and y0 <= bottom and top <= y1:
            shape = (0, bottom - receiver[1], right - left, top - receiver[1])
        else:
            sys.exit(f"notch top: {name} does not sit on an inner edge of the notch")
        outputs[name] = (layer, shape)

    lef = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
           "MACRO notch_receiver", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", "  FOREIGN notch_receiver 0 0 ;",
           f"  SIZE {to_microns(width)} BY {to_microns(height)} ;"]
    for name, (layer, shape) in outputs.items():
        lef += [f"  PIN {name}", "    DIRECTION OUTPUT ;", "    USE SIGNAL ;", "    PORT",
                f"      LAYER {layer} ;", f"        RECT {' '.join(to_microns(value) for value in shape)} ;",
                "    END", f"  END {name}"]
    lef += ["END notch_receiver", "", "END LIBRARY", ""]

    nets = [f"    - {name} ( u_receiver {name} ) ( u_block {name} ) + USE SIGNAL ;" for name in outputs]
    top = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN notch_top ;",
           f"UNITS DISTANCE MICRONS {units} ;",
           f"DIEAREA ( {die[0]} {die[1]} ) ( {die[2]} {die[3]} ) ;"] + rows_and_tracks + [
           "COMPONENTS 2 ;",
           f"    - u_block {block} + FIXED ( 0 0 ) N ;",
           f"    - u_receiver notch_receiver + FIXED ( {receiver[0]} {receiver[1]} ) N ;",
           "END COMPONENTS", f"NETS {len(nets)} ;"] + nets + ["END NETS", "END DESIGN", ""]

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "receiver.lef").write_text("\n".join(lef))
    (args.out / "notch_top.def").write_text("\n".join(top))
    print(f"notch top: receiver {to_microns(width)} x {to_microns(height)} um at "
          f"({to_microns(receiver[0])}, {to_microns(receiver[1])}), {len(nets)} nets to {block}")


if __name__ == "__main__":
    main()
