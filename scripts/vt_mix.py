#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}

# LEF classes of cells that hold no logic
PHYSICAL_ONLY = re.compile(r"^(CORE\s+(SPACER|WELLTAP|ANTENNACELL)|ENDCAP)")


class Failure(Exception):
    pass


def read_lef_classes(paths):
    classes = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, flags=re.S | re.M):
            kind = re.search(r"^\s*CLASS\s+([\w ]+?)\s*;", match.group(2), flags=re.M)
            classes[match.group(1)] = kind.group(1) if kind else ""
    if not classes:
        raise Failure(f"no MACRO in {' '.join(map(str, paths))}")
    return classes


def def_instances(path):
    """Masters of the components of a DEF, and the count of components that are not placed."""
    text = pathlib.Path(path).read_text()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END\s+COMPONENTS", text, flags=re.S | re.M)
    if not section:
        raise Failure(f"{path} has no COMPONENTS section")
    masters = []
    unplaced = 0
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Failure(f"{path}: unparsed component '{' '.join(words[:6])}'")
        masters.append(words[2])
        if not {"PLACED", "FIXED", "COVER"} & set(words):
            unplaced += 1
    if len(masters) != int(section.group(1)):
        raise Failure(f"{path} declares {section.group(1)} components and lists {len(masters)}")
    return masters, unplaced


def netlist_instances(path, classes):
    """Masters of the instances of a flat Verilog netlist that are cells of the given libraries."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", pathlib.Path(path).read_text(), flags=re.S)
    masters = []
    for statement in text.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] in ("module", "endmodule", "input", "output", "inout", "wire", "assign"):
            continue
        master = words[0]
        if master in classes:
            masters.append(master)
        elif "(" in statement:
            raise Failure(f"{path}: cell {master} is in none of the libraries given")
    if not masters:
        raise Failure(f"{path} has no instance of a cell of the libraries given")
    return masters, 0


def share(count, total):
    return 100.0 * count / total if total else 0.0


def main():
    parser = argparse.ArgumentParser(description="Count the threshold-voltage mix of an ASAP7 netlist or DEF.")
    parser.add_argument("--layout", required=True, help="placed DEF or flat Verilog netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEF of each threshold voltage")
    parser.add_argument("--slvt-max", type=float, required=True, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    try:
        classes = read_lef_classes(arguments.lef)
        path = pathlib.Path(arguments.layout)
        if path.suffix == ".def":
            masters, unplaced = def_instances(path)
        elif path.suffix == ".v":
            masters, unplaced = netlist_instances(path, classes)
        else:
            raise Failure(f"{path} is neither a DEF nor a Verilog netlist")
        if unplaced:
            raise Failure(f"{unplaced} components of {path} are not placed")

        logic = {name: 0 for name in VT_NAMES.values()}
        every = dict(logic)
        physical = 0
        macros = 0
        for master in masters:
            if master not in classes:
                raise Failure(f"{path}: cell {master} is in none of the libraries given")
            if not classes[master].startswith("CORE") and not classes[master].startswith("ENDCAP"):
                macros += 1
                continue
            vt = VT_SUFFIX.search(master)
            if not vt:
                raise Failure(f"{path}: cell {master} names no threshold voltage")
            every[VT_NAMES[vt.group(1)]] += 1
            if PHYSICAL_ONLY.match(classes[master]):
                physical += 1
            else:
                logic[VT_NAMES[vt.group(1)]] += 1

        logic_total = sum(logic.values())
        every_total = sum(every.values())
        if logic_total == 0:
            raise Failure(f"{path} has no logic cell")
        print(f"vt mix of {path}: {every_total} standard cells, of which {physical} taps, fillers and decaps"
              f"{f', and {macros} macros left out' if macros else ''}")
        print(f"  {'vt':6}{'logic cells':>20}{'all cells':>20}")
        for name in VT_NAMES.values():
            print(f"  {name:6}{logic[name]:>12}{share(logic[name], logic_total):>7.1f}%"
                  f"{every[name]:>12}{share(every[name], every_total):>7.1f}%")
        slvt = share(logic["SLVT"], logic_total)
        if slvt > arguments.slvt_max:
            raise Failure(f"SLVT on {slvt:.1f}% of the logic cells, over {arguments.slvt_max:g}%")
    except (Failure, OSError, ValueError) as error:
        print(f"vt mix FAIL: {error}")
        return 1
    print(f"vt mix PASS: SLVT on {slvt:.1f}% of the logic cells (taps, fillers and decaps left out), "
          f"at most {arguments.slvt_max:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
