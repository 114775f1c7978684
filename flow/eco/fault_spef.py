#!/usr/bin/env python3
"""Writes a copy of a SPEF file without the parasitics of the nets whose names match a
pattern, as a bad input for the checks that read parasitics."""
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--spef", required=True)
parser.add_argument("--pattern", required=True, help="regular expression on net names")
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = Path(args.spef).read_text()
names = dict(re.findall(r"^\*(\d+) (\S+)$", text, re.M))
pattern = re.compile(args.pattern)
dropped = 0


def keep(match):
    global dropped
    key = match.group(1)
    name = names.get(key[1:], key) if key.startswith("*") else key
    if pattern.search(name):
        dropped += 1
        return ""
    return match.group(0)


text = re.sub(r"^\*D_NET (\S+) .*?^\*END\n", keep, text, flags=re.M | re.S)
if dropped == 0:
    sys.exit(f"fault_spef: no net of {args.spef} matches {args.pattern}")
Path(args.out).write_text(text)
print(f"fault_spef: {dropped} nets dropped")
