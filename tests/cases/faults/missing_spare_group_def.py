#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, flags=re.S | re.M)
    if match is None:
        sys.exit(f"missing_spare_group_def: no {name} section")
    return match


def main():
    parser = argparse.ArgumentParser(
        description="Copy a placed DEF without one spare group, with its scan link closed over the group's flop.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--group", required=True, help="column and row, such as c5_r1")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = pathlib.Path(arguments.def_file).read_text()
    prefix = f"spare_{arguments.group}_"

    # components
    components = section(text, "COMPONENTS")
    kept = []
    removed = 0
    for line in components.group(2).splitlines(keepends=True):
        if line.lstrip().startswith(f"- {prefix}"):
            removed += 1
        else:
            kept.append(line)
    if removed == 0:
        sys.exit(f"missing_spare_group_def: no component named {prefix}* in {arguments.def_file}")
    text = (text[:components.start()] + f"COMPONENTS {int(components.group(1)) - removed} ;\n" + "".join(kept)
            + "END COMPONENTS\n" + text[components.end():])

    # nets: the group's pins leave every net, and the loads of the flop's scan output move to the
    # net of its scan input
    nets = section(text, "NETS")
    statements = re.findall(r"^\s*- .*?;\n", nets.group(2), flags=re.S | re.M)
    pin = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    parsed = []
    for statement in statements:
        name = statement.split()[1]
        pins = pin.findall(statement)
        rest = statement[statement.rindex(")") + 1:] if pins else statement.split(None, 2)[2]
        parsed.append([name, pins, rest.strip()])
    scan_input = next((net for net in parsed for inst, term in net[1]
                       if inst.startswith(prefix) and inst.endswith("_flop_1") and term in ("SI", "SCD")), None)
    scan_output = next((net for net in parsed if net[0] == f"{prefix}flop_1_scan"), None)
    if scan_input is None or scan_output is None:
        sys.exit(f"missing_spare_group_def: the scan link through {prefix}flop_1 is not in the DEF")
    scan_input[1] += [item for item in scan_output[1] if not item[0].startswith(prefix)]
    written = []
    for name, pins, rest in parsed:
        pins = [item for item in pins if not item[0].startswith(prefix)]
        if name.startswith(prefix):
            continue
        parts = ["-", name, *[f"( {inst} {term} )" for inst, term in pins], rest]
        written.append("    " + " ".join(part for part in parts if part) + "\n")
    text = (text[:nets.start()] + f"NETS {len(written)} ;\n" + "".join(written) + "END NETS\n"
            + text[nets.end():])

    pathlib.Path(arguments.out).write_text(text)
    print(f"{arguments.out}: {removed} cells of the spare group {arguments.group} left out")


if __name__ == "__main__":
    main()
