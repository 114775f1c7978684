#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "logic", "wire", "reg", "assign",
    "always", "always_ff", "always_comb", "always_latch", "if", "else", "for", "begin",
    "end", "genvar", "localparam", "parameter", "function", "endfunction", "return",
    "typedef", "import", "case", "endcase", "generate", "endgenerate", "int", "bit",
}


def read_sources(file_list):
    root = file_list.resolve().parent.parent
    sources = []
    for line in file_list.read_text().splitlines():
        line = re.sub(r"//.*|#.*", "", line).strip()
        if line and not line.startswith("+"):
            sources.append(root / line)
    return sources


def module_bodies(sources):
    bodies = {}
    for source in sources:
        text = re.sub(r"/\*.*?\*/", " ", source.read_text(), flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            bodies[match.group(1)] = match.group(2)
    return bodies


def instances(body, known):
    # MODULE [#(...)] NAME ( with parameter lists nested one level deep
    pattern = re.compile(r"\b(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(")
    for match in pattern.finditer(body):
        module, name = match.group(1), match.group(2)
        if module in known and name not in KEYWORDS:
            yield module, name


def main():
    parser = argparse.ArgumentParser(
        description="Print a glob for the flat instance names under each instance of the given modules.")
    parser.add_argument("file_list", type=pathlib.Path)
    parser.add_argument("modules", nargs="+")
    parser.add_argument("--top", default="almere_pum")
    args = parser.parse_args()

    bodies = module_bodies(read_sources(args.file_list))
    if args.top not in bodies:
        sys.exit(f"wrappers: top module {args.top} not found in {args.file_list}")

    # generate blocks add names of their own between two instance levels, hence the '*'
    globs = []
    pending = [(args.top, "")]
    while pending:
        module, prefix = pending.pop()
        for child, name in instances(bodies[module], bodies):
            path = prefix + name
            if child in args.modules:
                globs.append(path + ".*")
            else:
                pending.append((child, path + ".*"))

    if not globs:
        sys.exit(f"wrappers: no instance of {' '.join(args.modules)} under {args.top}")
    print(" ".join(sorted(globs)))


if __name__ == "__main__":
    main()
