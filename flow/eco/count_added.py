#!/usr/bin/env python3
"""Counts the cells that an ECO layout adds to its release, by class.

Reads the release's and the ECO's final DEF and the ECO stage's edits (the copied cones and
new registers that cones.py wrote), and sorts every added placed cell, fillers and tap cells
left out, into: copied cone cells, new flops, tie cells, clock buffers, and the repair
buffers by the name prefix that the repair commands give them. A cell that fits no class
stops the count, so that no added cell goes uncounted."""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# repair prefixes of the placement tool's repair commands, by the reason for the buffer
REPAIR = [
    ("fanout buffers", ("fanout",)),
    ("slew and capacitance buffers", ("load_slew", "max_cap", "max_length", "wire")),
    ("setup buffers", ("rebuffer", "split", "gate_clone", "place")),
    ("hold buffers", ("hold",)),
]
ORDER = ["copied cone cells", "new flops", "tie cells", "clock buffers"] + [c for c, _ in REPAIR]


def components(path):
    text = Path(path).read_text()
    start = text.index("\nCOMPONENTS")
    section = text[start:text.index("END COMPONENTS", start)]
    cells = {}
    for entry in section.split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if match:
            cells[match.group(1)] = match.group(2)
    if not cells:
        sys.exit(f"count_added: no components in {path}")
    return cells


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def edits(path):
    text = Path(path).read_text()
    def names(variable):
        block = re.search(r"set %s \{\n(.*?)\n\}" % variable, text, re.S)
        if not block:
            sys.exit(f"count_added: no {variable} in {path}")
        return {unescape(m.group(1)) for m in re.finditer(r"^\s*\{\{([^}]*)\}", block.group(1), re.M)}
    return names("eco_cells"), names("eco_registers")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="final DEF of the release")
    parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
    parser.add_argument("--edits", required=True, help="edits.tcl of the ECO stage")
    parser.add_argument("--clock-prefix", default="eco_clock_", help="name prefix of new clock buffers")
    parser.add_argument("--tie-prefix", default="eco_tie_", help="name prefix of new tie cells")
    parser.add_argument("--filler", default=r"FILL|fill|DECAP|decap|TAPCELL|TAP_", help="masters left out")
    parser.add_argument("--list", help="write each added cell with its class here")
    args = parser.parse_args()

    release = {unescape(n) for n in components(args.release)}
    eco = {unescape(n): m for n, m in components(args.eco).items()}
    copied, registers = edits(args.edits)
    filler = re.compile(args.filler)
    counts = Counter()
    rows = []
    for name, master in sorted(eco.items()):
        if name in release or filler.search(master):
            continue
        if name in registers:
            kind = "new flops"
        elif name.startswith(args.tie_prefix):
            kind = "tie cells"
        elif name.startswith(args.clock_prefix):
            kind = "clock buffers"
        elif name in copied:
            kind = "copied cone cells"
        else:
            kind = next((c for c, prefixes in REPAIR if name.startswith(prefixes)), None)
            if kind is None:
                sys.exit(f"count_added: added cell {name} ({master}) fits no class")
        counts[kind] += 1
        rows.append(f"{name}\t{master}\t{kind}")
    missing = sorted(n for n in copied | registers if n not in eco)
    for kind in ORDER:
        print(f"{kind}\t{counts[kind]}")
    print(f"total added\t{sum(counts.values())}")
    print(f"copied cells of the edits not in the layout\t{len(missing)}")
    for name in missing[:20]:
        print(f"  missing\t{name}")
    if args.list:
        Path(args.list).write_text("\n".join(rows) + "\n")


if __name__ == "__main__":
    main()
