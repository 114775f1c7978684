#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "scripts"))
from scan_chains import read_netlist

CHANGES = ("drop-instance", "relabel-detected", "duplicate", "malformed", "unknown-class", "no-pattern")


def main():
    parser = argparse.ArgumentParser(description="Write a doctored copy of a fault list, and name what was changed.")
    parser.add_argument("--faults", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--change", required=True, choices=CHANGES)
    parser.add_argument("--netlist", help="for drop-instance: the netlist whose instance is dropped")
    parser.add_argument("--top", default="almere_pum")
    parser.add_argument("--master", help="for drop-instance: the first instance by name of a master that matches")
    parser.add_argument("--note", required=True, help="file to write the changed instance or fault to")
    arguments = parser.parse_args()

    lines = pathlib.Path(arguments.faults).read_text().splitlines()
    header, body = lines[:1], lines[1:]
    if not body:
        print(f"{arguments.faults} lists no fault")
        return 1

    if arguments.change == "drop-instance":
        _, instances = read_netlist(arguments.netlist, arguments.top)
        names = sorted(name for master, name, _ in instances if re.search(arguments.master, master))
        if not names:
            print(f"{arguments.netlist} has no instance of a master matching {arguments.master}")
            return 1
        changed = names[0]
        kept = [line for line in body if not line.startswith(changed + "/")]
        if len(kept) == len(body):
            print(f"{arguments.faults} lists no pin of {changed}")
            return 1
        print(f"dropped the {len(body) - len(kept)} faults of {changed}")
        body = kept
    elif arguments.change == "relabel-detected":
        index = next((index for index, line in enumerate(body) if line.split()[2:3] == ["detected"]), None)
        if index is None:
            print(f"{arguments.faults} has no detected fault")
            return 1
        site, value = body[index].split()[:2]
        changed = f"{site} {value}"
        body[index] = f"{site} {value} redundant -"
        print(f"relabelled the detected fault {changed} as redundant")
    else:
        site, value, kind, pattern = body[0].split()
        changed = f"{site} {value}"
        if arguments.change == "duplicate":
            body.insert(1, body[0])
        elif arguments.change == "malformed":
            body[0] = f"{site} {value} {kind}"
        elif arguments.change == "unknown-class":
            body[0] = f"{site} {value} covered -"
        else:
            body[0] = f"{site} {value} detected -"
        print(f"{arguments.change}: the line of {changed}")

    pathlib.Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(arguments.out).write_text("\n".join(header + body) + "\n")
    pathlib.Path(arguments.note).write_text(changed + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
