#!/usr/bin/env python3
import argparse
import decimal
import pathlib
import re
import sys

EDGES = ["notch_north", "notch_west", "east", "south", "north", "west"]

# a DEF orientation applied to a point of the pin's own shape
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(text):
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(word) for word in re.search(
        r"^DIEAREA\s*\(\s*(-?\d+) (-?\d+) \)\s*\(\s*(-?\d+) (-?\d+) \)", text, re.M).groups()]
    blockages = text[text.index("\nBLOCKAGES"):text.index("\nEND BLOCKAGES")] if "\nBLOCKAGES" in text else ""
    notches = [[int(word) for word in found] for found in re.findall(
        r"- PLACEMENT\s+RECT\s*\(\s*(-?\d+) (-?\d+) \)\s*\(\s*(-?\d+) (-?\d+) \)", blockages)]
    notches = [box for box in notches if box[0] == die[0] and box[3] == die[3]]
    if len(notches) != 1:
        sys.exit("pin order: no single placement blockage in the north-west corner of the die, the notch")

    pins = []
    section = text[text.index("\nPINS"):text.index("\nEND PINS")]
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if len(shapes) != 1 or not placed:
            sys.exit(f"pin order: {name} is not one placed shape")
        layer, *corners = shapes[0]
        turn = TURNS[placed.group(3)]
        x0, y0 = turn(int(corners[0]), int(corners[1]))
        x1, y1 = turn(int(corners[2]), int(corners[3]))
        x, y = int(placed.group(1)), int(placed.group(2))
        pins.append((name, layer, (x + min(x0, x1), y + min(y0, y1), x + max(x0, x1), y + max(y0, y1))))
    return units, die, notches[0], pins


def edge_of(box, die, notch):
    x0, y0, x1, y1 = box
    if y1 == notch[1] and notch[0] <= x0 and x1 <= notch[2]:
        return "notch_north"
    if x0 == notch[2] and notch[1] <= y0 and y1 <= notch[3]:
        return "notch_west"
    for edge, touches in (("south", y0 == die[1]), ("east", x1 == die[2]), ("north", y1 == die[3]),
                          ("west", x0 == die[0])):
        if touches:
            return edge
    return None


def main():
    parser = argparse.ArgumentParser(
        description="Write the pin order of a block from its DEF: each signal pin with its edge, its "
                    "place along the edge, the centre of its shape in um and its layer.")
    parser.add_argument("--def", dest="design", type=pathlib.Path, required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--check", type=pathlib.Path, help="committed pin order that must hold the same rows")
    args = parser.parse_args()

    units, die, notch, pins = read_def(args.design.read_text())
    rows = []
    for name, layer, box in pins:
        edge = edge_of(box, die, notch)
        if edge is None:
            sys.exit(f"pin order: {name} lies on no edge of the L")
        along = (box[0] + box[2]) if edge in ("notch_north", "south", "north") else (box[1] + box[3])
        rows.append((EDGES.index(edge), along, name, edge, layer, box))
    rows.sort()

    def microns(value):
        return str(decimal.Decimal(value) / (2 * units))

    lines = [f"# pin order of almere_pum on {args.kit}, written by flow/views/pin_order.py from the layout's DEF",
             "pin,edge,order,x,y,layer"]
    order = {}
    for _, _, name, edge, layer, box in rows:
        order[edge] = order.get(edge, 0) + 1
        lines.append(f"{name},{edge},{order[edge]},{microns(box[0] + box[2])},{microns(box[1] + box[3])},{layer}")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("pin order: " + ", ".join(f"{count} on {edge}" for edge, count in order.items()))

    if args.check:
        committed = [line for line in args.check.read_text().splitlines() if not line.startswith("#")]
        if committed != lines[1:]:
            sys.exit(f"pin order: the layout's pins differ from {args.check}")


if __name__ == "__main__":
    main()
