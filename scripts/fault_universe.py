#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

import liberty_cells
from scan_chains import Failure, read_netlist

CLASSES = ("tied", "unused", "redundant", "detected", "chain", "untestable", "undetected", "aborted")

# Fill, tap and decap cells carry no logic pin, and the ASAP7 timing libraries leave them out.
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7|^sg13g2_(fill|decap)_\d+$")

SHOWN = 40


def family(master):
    match = re.match(r"^sg13g2_(.*?)(_\d+)?$", master)
    if match:
        return match.group(1)
    match = re.match(r"^(.*?)x(p\d+|\d+)\w*_ASAP7_75t_\w+$", master)
    if match:
        return match.group(1)
    return master


def universe(netlist_path, top, cells):
    """Return the faults of the netlist by site, and the instances and pins counted by master family."""
    text = pathlib.Path(netlist_path).read_text()
    if re.search(r"^\s*inout\b", text, flags=re.M):
        raise Failure(f"{netlist_path} has an inout port, which the fault model does not define")
    ports, instances = read_netlist(netlist_path, top)
    sites = []
    families = collections.defaultdict(lambda: [0, 0])
    problems = []
    physical = collections.Counter()
    for master, name, _ in instances:
        if master == "assign":
            continue
        cell = cells.get(master)
        if cell is None:
            if PHYSICAL_ONLY.match(master):
                physical[master] += 1
                continue
            problems.append(f"{name}: the master {master} is in no Liberty file given")
            continue
        if cell.inouts():
            problems.append(f"{name}: the master {master} has the inout pin {cell.inouts()[0]}")
        if cell.undirected():
            problems.append(f"{name}: the pin {cell.undirected()[0]} of {master} has no known direction")
        if cell.buses:
            problems.append(f"{name}: the master {master} has the bus or bundle {cell.buses[0]}, which is not read")
        pins = cell.logic_pins()
        families[family(master)][0] += 1
        families[family(master)][1] += len(pins)
        sites.extend(f"{name}/{pin}" for pin in pins)
    if problems:
        for problem in problems[:SHOWN]:
            print(problem)
        raise Failure(f"{len(problems)} instances of {netlist_path} cannot be counted")
    for direction in ("input", "output"):
        for port in sorted(ports[direction]):
            sites.append(port)
        families[f"({direction} port bits)"] = [0, len(ports[direction])]
    faults = {f"{site} {value}" for site in sites for value in (0, 1)}
    if len(faults) != 2 * len(sites):
        duplicates = [site for site, count in collections.Counter(sites).items() if count > 1]
        raise Failure(f"the site {duplicates[0]} is named twice in {netlist_path} ({len(duplicates)} such sites)")
    return faults, families, physical


def read_faults(path):
    """Return the faults of a generator's list with their classes, and the problems in its lines."""
    lines = pathlib.Path(path).read_text().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or not lines[0].startswith("#"):
        raise Failure(f"{path} does not begin with a comment line naming its generator")
    faults = {}
    problems = []
    keys = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        reason = None
        if len(fields) != 4:
            reason = "malformed"
        elif fields[1] not in ("0", "1"):
            reason = "the stuck value is not 0 or 1"
        elif fields[2] not in CLASSES:
            reason = "unknown class"
        elif fields[2] == "detected" and not re.fullmatch(r"\d+", fields[3]):
            reason = "detected without a pattern number"
        elif fields[2] != "detected" and fields[3] != "-":
            reason = "a pattern number on a fault not detected"
        if reason:
            problems.append(f"line {number}: {reason}: '{line}'")
            continue
        site, value, kind, pattern = fields
        fault = f"{site} {value}"
        if fault in faults:
            problems.append(f"line {number}: duplicate: '{line}'")
            continue
        faults[fault] = kind
        keys.append((site, value))
    unordered = sum(1 for first, second in zip(keys, keys[1:]) if first > second)
    return faults, problems, unordered


def show(title, items):
    print(f"{title}: {len(items)}")
    for item in items[:SHOWN]:
        print(f"  {item}")
    if len(items) > SHOWN:
        print(f"  and {len(items) - SHOWN} more")


def main():
    parser = argparse.ArgumentParser(description="Count the stuck-at faults of a netlist and compare them with a fault list.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--top", default="almere_pum")
    parser.add_argument("--faults", required=True, help="the generator's SET_faults.txt")
    parser.add_argument("--write", help="file to write the counted faults to, one 'SITE VALUE' a line")
    arguments = parser.parse_args()

    try:
        cells = liberty_cells.read_libraries(arguments.liberty)
        counted, families, physical = universe(arguments.netlist, arguments.top, cells)

        print(f"{'family':<20} {'instances':>10} {'pins':>10} {'faults':>10}")
        for name in sorted(families):
            instances, pins = families[name]
            print(f"{name:<20} {instances:>10} {pins:>10} {2 * pins:>10}")
        print(f"{'total':<20} {sum(item[0] for item in families.values()):>10} "
              f"{len(counted) // 2:>10} {len(counted):>10}")
        for master, count in sorted(physical.items()):
            print(f"{count} instances of {master} have no logic pin")
        if arguments.write:
            pathlib.Path(arguments.write).write_text("".join(f"{fault}\n" for fault in sorted(counted)))

        listed, problems, unordered = read_faults(arguments.faults)
        classes = collections.Counter(listed.values())
        print("classes of the list: " + ", ".join(f"{kind} {classes[kind]}" for kind in CLASSES))
        if unordered:
            print(f"note: {unordered} lines of {arguments.faults} are out of SITE, VALUE byte order")
        if problems:
            show(f"lines of {arguments.faults} that fail", problems)
        missing = counted - set(listed)
        extra = set(listed) - counted
        if missing:
            show("faults counted here and missing from the list", sorted(missing))
        if extra:
            show("faults in the list that are not counted here", sorted(extra))
        if problems or missing or extra:
            raise Failure(f"{len(counted)} faults counted, {len(listed)} well-formed lines listed, "
                          f"{len(missing)} missing, {len(extra)} not counted, {len(problems)} bad lines")
        print(f"fault universe PASS: {len(counted)} faults, the same in {arguments.faults}")
    except (Failure, liberty_cells.LibertyError, OSError, ValueError, IndexError) as error:
        print(f"fault universe FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
