#!/usr/bin/env python3
import argparse
import pathlib
import sys

FIELDS = ("chain", "position", "instance", "load parity", "unload parity")
SHOWN = 10


class Failure(Exception):
    pass


def read_cells(path):
    """Return the lines of a cell file as tuples, in file order."""
    cells = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 5:
            raise Failure(f"{path}:{number}: expected CHAIN POSITION INSTANCE LOAD_PARITY UNLOAD_PARITY, read {line!r}")
        chain, position, instance, load, unload = words
        if not (chain.isdigit() and position.isdigit()) or load not in "01" or unload not in "01":
            raise Failure(f"{path}:{number}: unparsed values in {line!r}")
        cells.append((int(chain), int(position), instance, int(load), int(unload)))
    if not cells:
        raise Failure(f"{path} lists no scan cell")
    return cells


def main():
    parser = argparse.ArgumentParser(description="Compare the scan check's per-cell parities with a pattern generator's.")
    parser.add_argument("--scan", required=True, help="cell file written by scan_chains.py --cells")
    parser.add_argument("--generator", required=True, help="chains.txt of the pattern generator")
    arguments = parser.parse_args()

    try:
        scan = read_cells(arguments.scan)
        generator = read_cells(arguments.generator)
        scan_by_place = {(cell[0], cell[1]): cell for cell in scan}
        generator_by_place = {(cell[0], cell[1]): cell for cell in generator}
        if len(generator_by_place) != len(generator):
            raise Failure(f"{arguments.generator} gives a chain position twice")

        differences = []
        for place in sorted(set(scan_by_place) | set(generator_by_place)):
            ours = scan_by_place.get(place)
            theirs = generator_by_place.get(place)
            if ours is None or theirs is None:
                missing = "the generator" if theirs is None else "the scan check"
                present = ours or theirs
                differences.append(f"chain {place[0]} position {place[1]}: {present[2]} is missing in {missing}")
                continue
            for index in (2, 3, 4):
                if ours[index] != theirs[index]:
                    differences.append(f"chain {place[0]} position {place[1]}: {FIELDS[index]} {ours[index]} "
                                       f"in the scan check, {theirs[index]} in the generator")
        for line in differences[:SHOWN]:
            print(line)
        if differences:
            more = f" (first {SHOWN} shown)" if len(differences) > SHOWN else ""
            print(f"parity compare FAIL: {len(differences)} differences{more}")
            return 1
        chains = len({cell[0] for cell in scan})
        print(f"parity compare PASS: {len(scan)} cells on {chains} chains, same order and parities")
        return 0
    except (Failure, OSError) as error:
        print(f"parity compare FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
