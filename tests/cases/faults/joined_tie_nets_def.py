#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Copy a placed DEF with the pins of one net moved onto another, and the emptied net left out.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--into", required=True, help="net that takes the pins, such as spare_c5_r1_low")
    parser.add_argument("--from", dest="source", required=True, help="net that is joined into it")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = pathlib.Path(arguments.def_file).read_text()
    nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, flags=re.S | re.M)
    if nets is None:
        sys.exit("joined_tie_nets_def: no NETS section")
    statements = re.findall(r"^\s*- .*?;\n", nets.group(2), flags=re.S | re.M)
    pin = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    by_name = {statement.split()[1]: statement for statement in statements}
    for name in (arguments.into, arguments.source):
        if name not in by_name:
            sys.exit(f"joined_tie_nets_def: no net {name} in {arguments.def_file}")
        if "+ ROUTED" in by_name[name] or "+ FIXED" in by_name[name]:
            sys.exit(f"joined_tie_nets_def: net {name} is routed, and only a placed DEF is joined")

    # the source net's pins go to the end of the target's pin list
    moved = pin.findall(by_name[arguments.source])
    target = by_name[arguments.into]
    last = target.rindex(")") + 1
    joined = target[:last] + "".join(f" ( {inst} {term} )" for inst, term in moved) + target[last:]
    written = [joined if statement is target else statement
               for statement in statements if statement is not by_name[arguments.source]]
    text = (text[:nets.start()] + f"NETS {len(written)} ;\n" + "".join(written) + "END NETS\n"
            + text[nets.end():])

    pathlib.Path(arguments.out).write_text(text)
    print(f"{arguments.out}: {len(moved)} pins of {arguments.source} joined into {arguments.into}, "
          f"which now has {len(pin.findall(joined))} pins")


if __name__ == "__main__":
    main()
