#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

SCAN_DATA_PINS = {"asap7": "SI", "sg13g2": "SCD"}


def instance_span(text, name):
    """Start and end of the connection list of one instance."""
    reference = re.escape(f"\\{name} ") if not re.fullmatch(r"[A-Za-z_]\w*", name) else re.escape(name) + r"\s"
    match = re.search(r"^\s*\w+\s+" + reference + r"\s*\((.*?)\);", text, re.S | re.M)
    if not match:
        raise ValueError(f"no instance {name} in the netlist")
    return match.start(1), match.end(1)


def main():
    parser = argparse.ArgumentParser(description="Copy a stitched netlist with two neighbouring scan cells exchanged.")
    parser.add_argument("--kit", required=True, choices=sorted(SCAN_DATA_PINS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cells", required=True, help="cell file of the netlist's trace (scan_chains.py --cells)")
    parser.add_argument("--chain", required=True, type=int)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        text = pathlib.Path(arguments.netlist).read_text()
        chain = [line.split()[2] for line in pathlib.Path(arguments.cells).read_text().splitlines()
                 if int(line.split()[0]) == arguments.chain]
        if len(chain) < 3:
            raise ValueError(f"chain {arguments.chain} has fewer than three cells")
        position = len(chain) // 2
        first, second, after = chain[position:position + 3]
        pin = re.compile(r"\.{}\s*\(([^()]*)\)".format(SCAN_DATA_PINS[arguments.kit]))

        # first and second exchange places: second takes first's scan input, first takes the
        # one that followed second, and the cell after them takes the one that followed first
        nets = {}
        for name in (first, second, after):
            start, end = instance_span(text, name)
            found = pin.search(text, start, end)
            if not found:
                raise ValueError(f"{name} has no scan data pin")
            nets[name] = found.group(1)
        wanted = {second: nets[first], first: nets[after], after: nets[second]}
        for name in sorted(wanted, key=lambda name: instance_span(text, name)[0], reverse=True):
            start, end = instance_span(text, name)
            replacement = f".{SCAN_DATA_PINS[arguments.kit]}({wanted[name]})"
            connections = pin.sub(lambda match: replacement, text[start:end], count=1)
            text = text[:start] + connections + text[end:]
        pathlib.Path(arguments.out).write_text(text)
        print(f"chain {arguments.chain} of {len(chain)} cells: {second} now at position {position}, "
              f"{first} at position {position + 1}")
    except (OSError, ValueError, IndexError) as error:
        print(f"no faulty netlist written: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
