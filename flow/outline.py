#!/usr/bin/env python3
import argparse
import fnmatch
import math
import pathlib
import re
import sys


def lef_figures(paths):
    sizes = {}
    sites = {}
    for path in paths:
        text = path.read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, flags=re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, flags=re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes, sites


def netlist_cells(path):
    cells = []
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
    skip = {"module", "input", "output", "inout", "wire", "assign", "reg"}
    for match in pattern.finditer(path.read_text()):
        if match.group(1) not in skip:
            cells.append((match.group(1), match.group(2).lstrip("\\")))
    return cells


def scan_twin(master, scan_map):
    for plain, scan in scan_map:
        if master.startswith(plain):
            return scan + master[len(plain):]
    return None


def row_area(side, margin_x, margin_y, site, row_height):
    core = side - 2 * margin_y
    rows = int(core / row_height + 1e-9)
    half = side / 2
    full_sites = int((side - 2 * margin_x) / site + 1e-9)
    # rows that reach into the notch, grown by the margin, start on the first site east of it
    notch_start = math.ceil(half / site - 1e-9)
    area = 0.0
    for row in range(rows):
        top = margin_y + (row + 1) * row_height
        sites = full_sites if top <= half - margin_y + 1e-9 else full_sites - notch_start
        area += sites * site * row_height
    return area


def main():
    parser = argparse.ArgumentParser(
        description="Size the L outline so that the scan-inserted cells fill the target share of its rows.")
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--lef", type=pathlib.Path, action="append", required=True)
    parser.add_argument("--site", required=True)
    parser.add_argument("--scan-map", default="", help="PLAIN:SCAN prefixes of flop masters")
    parser.add_argument("--scan-keep", default="", help="globs of instances left unscanned")
    parser.add_argument("--utilization", type=float, required=True, help="percent")
    parser.add_argument("--margin", type=float, required=True, help="core to die and notch, um")
    parser.add_argument("--side", type=float, default=0.0, help="fixed side in um, else computed")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    sizes, sites = lef_figures(args.lef)
    if args.site not in sites:
        sys.exit(f"outline: site {args.site} not in the LEF files")
    site, row_height = sites[args.site]
    scan_map = [pair.split(":") for pair in args.scan_map.split()]
    keep = args.scan_keep.split()

    cells = netlist_cells(args.netlist)
    if not cells:
        sys.exit(f"outline: no cells read from {args.netlist}")
    area = 0.0
    swapped = 0
    for master, name in cells:
        twin = scan_twin(master, scan_map)
        if twin and not any(fnmatch.fnmatchcase(name, pattern) for pattern in keep):
            master = twin
            swapped += 1
        if master not in sizes:
            sys.exit(f"outline: cell {master} of {name} has no LEF size")
        width, height = sizes[master]
        area += width * height

    # margins and the side sit on whole sites and rows, so the notch edges fall on row and site edges
    margin_x = math.ceil(args.margin / site - 1e-9) * site
    margin_y = math.ceil(args.margin / row_height - 1e-9) * row_height
    step = 2 * row_height
    target = args.utilization / 100
    if args.side:
        side = args.side
    else:
        side = step * math.ceil(math.sqrt(area / target / 0.75) / step)
        while area / row_area(side, margin_x, margin_y, site, row_height) > target:
            side += step
    rows = row_area(side, margin_x, margin_y, site, row_height)

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(
        f"export DIE_AREA = 0 0 {side:.3f} {side:.3f}\n"
        f"export CORE_AREA = {margin_x:.3f} {margin_y:.3f} {side - margin_x:.3f} {side - margin_y:.3f}\n"
        f"export PUM_SIDE = {side:.3f}\n"
        f"export PUM_MARGIN = {margin_x:.3f} {margin_y:.3f}\n")
    print(f"outline: {len(cells)} cells, {swapped} flops to scan, cell area {area:.1f} um2")
    print(f"outline: side {side:.3f} um, L {0.75 * side * side:.1f} um2, rows {rows:.1f} um2, "
          f"utilization {100 * area / rows:.1f}% of the rows, {100 * area / (0.75 * side * side):.1f}% of the L")


if __name__ == "__main__":
    main()
