#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys

# an instance that no layout holds, with power that would hide under the sum's tolerance
SPARE = "u_spare.rebuffer_extra\t{cell}\t1e-07\t1e-07\t1e-09\t2.01e-07"


def main():
    parser = argparse.ArgumentParser(description="Write doctored copies of sign-off's power table and report.")
    parser.add_argument("--instances", required=True, help="sign-off's per-instance power table")
    parser.add_argument("--report", required=True, help="sign-off's report of the same layout")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = pathlib.Path(arguments.instances).read_text().splitlines()
    header, rows = lines[0], [line.split("\t") for line in lines[1:]]
    largest = max(range(len(rows)), key=lambda index: float(rows[index][5]))
    report = json.loads(pathlib.Path(arguments.report).read_text())
    out = pathlib.Path(arguments.out)

    # unknown instance: one row added, named in a unit that does not exist
    folder = out / "unknown_instance"
    folder.mkdir(parents=True, exist_ok=True)
    cell = next((row[1] for row in rows if row[0].startswith("rebuffer")), rows[0][1])
    (folder / "instances.tsv").write_text("\n".join([header] + lines[1:] + [SPARE.format(cell=cell)]) + "\n")
    (folder / "report.json").write_text(json.dumps(report, indent=1) + "\n")
    print(f"{folder}: u_spare.rebuffer_extra added")

    # total off: the largest instance's total raised by 10%, its parts kept
    folder = out / "total_off"
    folder.mkdir(parents=True, exist_ok=True)
    doctored = [list(row) for row in rows]
    doctored[largest][5] = repr(float(rows[largest][5]) * 1.1)
    (folder / "instances.tsv").write_text("\n".join([header] + ["\t".join(row) for row in doctored]) + "\n")
    (folder / "report.json").write_text(json.dumps(report, indent=1) + "\n")
    print(f"{folder}: total of {rows[largest][0]} raised by 10%")

    # sum off: the report's total raised by 1%, the table kept
    folder = out / "sum_off"
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "instances.tsv").write_text("\n".join(lines) + "\n")
    report["figures"]["power_mw"] *= 1.01
    (folder / "report.json").write_text(json.dumps(report, indent=1) + "\n")
    print(f"{folder}: power_mw of the report raised by 1%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
