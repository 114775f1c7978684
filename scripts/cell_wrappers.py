#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)\s*(\((.*?)\))?\s*;(.*?)^\s*endmodule", re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\b([^;]*);", re.M)


def main():
    parser = argparse.ArgumentParser(
        description="Write modules that give the cell models of one threshold voltage the names of others.")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--suffix", required=True, help="suffix of the modelled cells, such as _ASAP7_75t_R")
    parser.add_argument("--as", dest="aliases", nargs="+", required=True, help="suffixes to write wrappers for")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    wrappers = []
    for path in arguments.models:
        text = pathlib.Path(path).read_text()
        for match in MODULE.finditer(text):
            name, ports, body = match.group(1), match.group(3) or "", match.group(4)
            if not name.endswith(arguments.suffix):
                continue
            base = name[:-len(arguments.suffix)]
            ports = [port.strip() for port in ports.split(",") if port.strip()]
            declarations = [f"  {kind}{names};" for kind, names in DECLARATION.findall(body)]
            declared = {port.strip() for _, names in DECLARATION.findall(body) for port in names.split(",")}
            if set(ports) != declared:
                print(f"cell wrappers FAIL: the ports of {name} in {path} are not all declared")
                return 1
            connections = ", ".join(f".{port}({port})" for port in ports)
            for alias in arguments.aliases:
                wrappers.append("\n".join([
                    f"module {base}{alias} ({', '.join(ports)});",
                    *declarations,
                    f"  {name} model ({connections});" if ports else f"  {name} model ();",
                    "endmodule",
                    "",
                ]))
    if not wrappers:
        print(f"cell wrappers FAIL: no module ending in {arguments.suffix} in {' '.join(arguments.models)}")
        return 1
    pathlib.Path(arguments.out).write_text("`timescale 1ns/10ps\n\n" + "\n".join(wrappers))
    print(f"{len(wrappers)} wrappers in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
