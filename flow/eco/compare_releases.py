#!/usr/bin/env python3
"""Prints the before-and-after table of two ECO layouts of one level, in reStructuredText:
the sign-off figures of each run's report.json, the added cells by class (count_added.py),
utilization, wire and masking gates (compare_layouts.py with the edits) and the mask-path
slacks (report_mask.tcl at the slow and fast corners)."""
import argparse
import json
import re
import sys
from pathlib import Path


def load(report, count, compare, mask_slow, mask_fast):
    data = json.loads(Path(report).read_text())
    if data.get("verdict") is None or "figures" not in data:
        sys.exit(f"compare_releases: {report} holds no verdict or figures")
    classes = {}
    for line in Path(count).read_text().splitlines():
        name, _, value = line.rpartition("\t")
        if name and value.isdigit():
            classes[name] = int(value)
    if "total added" not in classes:
        sys.exit(f"compare_releases: {count} holds no total")
    slacks = {}
    for corner, path in (("slow", mask_slow), ("fast", mask_fast)):
        for line in Path(path).read_text().splitlines():
            words = line.split()
            slacks[(words[0], corner)] = float(words[1])
    return data, classes, Path(compare).read_text(), slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--labels", nargs=2, required=True)
    for side in ("before", "after"):
        parser.add_argument(f"--{side}", nargs=5, required=True,
                            metavar=("REPORT_JSON", "COUNT", "COMPARE", "MASK_SLOW", "MASK_FAST"))
    parser.add_argument("--unit", choices=("ps", "ns"), required=True)
    args = parser.parse_args()
    runs = [load(*args.before), load(*args.after)]
    scale = 1000.0 if args.unit == "ps" else 1.0
    digits = 1 if args.unit == "ps" else 3

    def figure(run, name, factor=1.0, places=1):
        value = run[0]["figures"].get(name)
        if value is None:
            sys.exit(f"compare_releases: no figure {name}")
        return f"{value * factor:,.{places}f}"

    def compared(run, pattern):
        match = re.search(pattern, run[2], re.M)
        if not match:
            sys.exit(f"compare_releases: no match for {pattern}")
        return match.group(1)

    def slack(run, name, corner):
        value = run[3].get((name, corner))
        if value is None:
            sys.exit(f"compare_releases: no {name} at {corner}")
        return f"{value * (1.0 if args.unit == 'ps' else 1.0):,.{digits}f}"

    rows = [("sign-off verdict", *(run[0]["verdict"] for run in runs))]
    for name in ("copied cone cells", "new flops", "tie cells", "clock buffers", "fanout buffers",
                 "slew and capacitance buffers", "setup buffers", "hold buffers", "total added"):
        rows.append((f"cells added: {name}", *(f"{run[1].get(name, 0):,}" for run in runs)))
    rows += [
        (f"worst setup slack ({args.unit})", *(figure(run, "setup_slack_ns", scale, digits) for run in runs)),
        (f"worst hold slack ({args.unit})", *(figure(run, "hold_slack_ns", scale, digits) for run in runs)),
        (f"mask paths into the input registers, setup at slow / hold at fast ({args.unit})",
         *(f"{slack(run, 'mask_to_input_register_setup_slack', 'slow')} / "
           f"{slack(run, 'mask_to_input_register_hold_slack', 'fast')}" for run in runs)),
        (f"mask paths to any end, setup at slow / hold at fast ({args.unit})",
         *(f"{slack(run, 'mask_any_setup_slack', 'slow')} / {slack(run, 'mask_any_hold_slack', 'fast')}"
           for run in runs)),
        (f"paths into the input registers, hold at fast ({args.unit})",
         *(slack(run, "into_input_register_hold_slack", "fast") for run in runs)),
        (f"clock skew ({args.unit})", *(figure(run, "clock_skew_ns", scale, digits) for run in runs)),
        (f"port skew ({args.unit})", *(figure(run, "port_skew_ns", scale, digits) for run in runs)),
        ("wire length (um)", *(figure(run, "wire_length_um", places=0) for run in runs)),
        ("wire of the new nets (um)", *(compared(run, r"^new_nets \d+ wire_um (\d+)") for run in runs)),
        ("wire of the released nets whose pins changed, release 1.0 / ECO (um)",
         *(compared(run, r"^changed_released_nets \d+ wire_um before (\d+)") + " / "
           + compared(run, r"^changed_released_nets \d+ wire_um before \d+ after (\d+)") for run in runs)),
        ("masking gate from its register, mean / max (um)",
         *(compared(run, r"^masking_gate_distance_um mean (\S+)") + " / "
           + compared(run, r"^masking_gate_distance_um .* max (\S+)") for run in runs)),
        ("utilization of the L", *(compared(run, r"^utilization_L after (\S+)") for run in runs)),
        ("utilization of the notch-edge strip", *(compared(run, r"^utilization_notch_edge after (\S+)")
                                                  for run in runs)),
        ("cell area of the notch-edge strip (um2)",
         *(compared(run, r"^utilization_notch_edge after \S+ cell_area_um2 (\S+)") for run in runs)),
        ("power (mW)", *(figure(run, "power_mw", places=2) for run in runs)),
        ("workload of the power figure (ns)", *(figure(run, "workload_ns", places=0) for run in runs)),
        ("static IR drop (% of supply)", *(figure(run, "ir_drop_pct", places=2) for run in runs)),
    ]
    for name in ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"):
        rows.append((name.replace("_", " ") + " (sign-off's frozen check)",
                     *(figure(run, name, places=0) for run in runs)))

    print(".. Generated by flow/eco/compare_releases.py; do not edit.")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - figure")
    for label in args.labels:
        print(f"     - {label}")
    for name, before, after in rows:
        print(f"   * - {name}")
        print(f"     - {before}")
        print(f"     - {after}")


if __name__ == "__main__":
    main()
