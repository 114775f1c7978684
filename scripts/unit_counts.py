#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import pathlib
import re
import sys

# Units by instance name, in the order of the data flow. The longest matching pattern wins,
# and the network's flops and clock gates are counted apart from its logic.
UNITS = [
    ("framer and input register", ["u_framer.*"], None),
    ("network registers", ["u_sort_network.*"], {"flop", "clock gate"}),
    ("network compare-exchanges and reductions", ["u_sort_network.*"], {"inverter or buffer", "logic"}),
    ("median", ["u_median.*"], None),
    ("eta smoother", ["u_eta_smoother.*"], None),
    ("area multiply", ["u_area_multiply.*"], None),
    ("delay line", ["u_delay_line.*"], None),
    ("subtractors and output register", ["u_subtract.*"], None),
    ("register file", ["u_regs.*"], None),
    ("APB bridge", ["u_apb_bridge.*"], None),
    ("synchronizers", ["u_regs.u_*_sync.*", "u_apb_bridge.u_*_sync.*"], None),
    ("reset synchronizers", ["u_core_reset_sync.*", "u_apb_reset_sync.*"], None),
]

# cells that synthesis placed in the top module itself, under its own generated names
TOP_LEVEL = ("top level", re.compile(r"^_\d+_$"))

KINDS = ["flop", "clock gate", "inverter or buffer", "logic"]


class Failure(Exception):
    pass


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as stream:
            return stream.read()
    return path.read_text()


def cell_kind(name, body):
    if re.search(r"\bclock_gating_integrated_cell\s*:", body):
        return "clock gate"
    if re.search(r"^\s*(ff|latch)\s*\(", body, flags=re.M):
        return "flop"
    pins = re.split(r"^\s*(?=(?:pg_)?pin\s*\()", body, flags=re.M)[1:]
    inputs = []
    functions = []
    for pin in pins:
        if pin.startswith("pg_pin"):
            continue
        pin_name = re.match(r"pin\s*\(\s*\"?([^\s\")]+)", pin).group(1)
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)\"?", pin)
        if not direction:
            raise Failure(f"pin {pin_name} of cell {name} has no direction")
        if direction.group(1) == "input":
            inputs.append(pin_name)
        elif direction.group(1) == "output":
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin)
            functions.append(re.sub(r"[\s()]", "", function.group(1)) if function else "")
    if len(inputs) == 1 and len(functions) == 1 and functions[0] in (inputs[0], "!" + inputs[0], inputs[0] + "'"):
        return "inverter or buffer"
    return "logic"


def read_liberty(paths, wanted):
    """Area and kind of each wanted cell, from the cell groups of the Liberty files."""
    cells = {}
    for path in paths:
        text = read_text(path)
        starts = [(match.start(), match.group(1))
                  for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text, flags=re.M)]
        if not starts:
            raise Failure(f"{path} holds no cell group")
        for index, (start, name) in enumerate(starts):
            if name not in wanted:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            area = re.search(r"^\s*area\s*:\s*\"?([\d.eE+-]+)\"?\s*;?\s*$", body, flags=re.M)
            if not area:
                raise Failure(f"cell {name} in {path} has no area")
            entry = (float(area.group(1)), cell_kind(name, body))
            if name in cells and cells[name] != entry:
                raise Failure(f"cell {name} differs between the Liberty files given")
            cells[name] = entry
    return cells


def read_netlist(path):
    """Master and instance name of every cell of a flat Verilog netlist."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
    modules = re.findall(r"^\s*module\s+(\w+)", text, flags=re.M)
    if len(modules) != 1:
        raise Failure(f"{path} holds {len(modules)} modules, and only a flat netlist of one module is counted")
    instances = []
    for statement in text.split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] in ("module", "endmodule", "input", "output", "inout", "wire", "assign"):
            continue
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if not match:
            raise Failure(f"{path}: unparsed statement '{' '.join(words[:4])}'")
        instances.append((match.group(1), match.group(2).lstrip("\\")))
    if not instances:
        raise Failure(f"{path} holds no cell")
    return instances


def unit_of(name, kind):
    if TOP_LEVEL[1].match(name):
        return TOP_LEVEL[0]
    matches = [(len(pattern), unit) for unit, patterns, kinds in UNITS for pattern in patterns
               if fnmatch.fnmatchcase(name, pattern) and (kinds is None or kind in kinds)]
    if not matches:
        raise Failure(f"instance {name} belongs to no known unit")
    return max(matches)[1]


def main():
    parser = argparse.ArgumentParser(
        description="Count the cells, flops and cell area of each unit of a flat synthesized netlist.")
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--liberty", type=pathlib.Path, nargs="+", required=True, help="the kit's Liberty files")
    arguments = parser.parse_args()

    try:
        instances = read_netlist(arguments.netlist)
        library = read_liberty(arguments.liberty, {master for master, _ in instances})
        order = [unit for unit, _, _ in UNITS] + [TOP_LEVEL[0]]
        counts = {unit: {kind: 0 for kind in KINDS} for unit in order}
        areas = {unit: 0.0 for unit in order}
        for master, name in instances:
            if master not in library:
                raise Failure(f"cell {master} of {name} is in none of the Liberty files given")
            area, kind = library[master]
            unit = unit_of(name, kind)
            counts[unit][kind] += 1
            areas[unit] += area
    except (Failure, OSError, ValueError) as error:
        print(f"unit counts FAIL: {error}")
        return 1

    print(f"unit counts of {arguments.netlist}: {len(instances)} cells")
    header = ["unit", "cells", "flops", "clock gates", "inv/buf", "other logic", "area um2"]
    print(f"  {header[0]:42}" + "".join(f"{title:>13}" for title in header[1:]))
    totals = {kind: 0 for kind in KINDS}
    for unit in order:
        row = counts[unit]
        for kind in KINDS:
            totals[kind] += row[kind]
        figures = [sum(row.values())] + [row[kind] for kind in KINDS]
        print(f"  {unit:42}" + "".join(f"{figure:>13}" for figure in figures) + f"{areas[unit]:>13.1f}")
    figures = [sum(totals.values())] + [totals[kind] for kind in KINDS]
    print(f"  {'total':42}" + "".join(f"{figure:>13}" for figure in figures) + f"{sum(areas.values()):>13.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
