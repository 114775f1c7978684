#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys

# pairs of doctored reports, ASAP7 then IHP; None leaves the figure out
PAIRS = {
    "unequal": (14, 15),
    "over_limit": (17, 17),
    "missing": (14, None),
}


def main():
    parser = argparse.ArgumentParser(description="Write pairs of sign-off reports whose latencies must fail.")
    parser.add_argument("--base", help="a report to copy; without it only the figures are written")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    base = {"figures": {}}
    if arguments.base:
        base = json.loads(pathlib.Path(arguments.base).read_text())
    for name, latencies in PAIRS.items():
        folder = pathlib.Path(arguments.out) / name
        folder.mkdir(parents=True, exist_ok=True)
        for kit, latency in zip(("asap7", "sg13g2"), latencies):
            report = json.loads(json.dumps(base))
            report.setdefault("figures", {}).pop("bench_latency_cycles", None)
            if latency is not None:
                report["figures"]["bench_latency_cycles"] = latency
            (folder / f"{kit}.json").write_text(json.dumps(report, indent=1) + "\n")
        print(f"{folder}: bench_latency_cycles {latencies[0]} and {latencies[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
