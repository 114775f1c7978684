#!/usr/bin/env python3
"""Prints the before-and-after table of the ECO record, in reStructuredText, from the two
sign-off reports and the figures of make eco-record-KIT."""
import argparse
import json
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--release", required=True, help="report.json of the released level")
parser.add_argument("--eco", required=True, help="report.json of the ECO level")
parser.add_argument("--folder", required=True, help="the ECO stage's folder under build/eco")
args = parser.parse_args()

reports = [json.loads(Path(path).read_text()) for path in (args.release, args.eco)]
for report in reports:
    if report.get("verdict") is None or "figures" not in report:
        sys.exit(f"record_table: a report without verdict or figures")
folder = Path(args.folder)
compare = (folder / "compare.txt").read_text()
masks = {variant: {} for variant in ("base", "eco")}
for variant in masks:
    for corner in ("slow", "fast"):
        for line in (folder / f"mask_{variant}_{corner}.txt").read_text().splitlines():
            name, value = line.split()[:2]
            masks[variant][(name, corner)] = float(value)


def figure(report, name, scale=1.0, digits=1):
    value = report["figures"].get(name)
    if value is None:
        sys.exit(f"record_table: no figure {name}")
    return f"{value * scale:,.{digits}f}"


def compared(label):
    found = re.findall(rf"^{label} (before|after) (\S+)", compare, re.M)
    if len(found) != 2:
        sys.exit(f"record_table: no {label} in compare.txt")
    return dict(found)


unit = "ps" if "asap7" in args.eco else "ns"
scale = 1000.0 if unit == "ps" else 1.0
digits = 1 if unit == "ps" else 3
rows = [
    ("sign-off verdict", reports[0]["verdict"], reports[1]["verdict"]),
    (f"worst setup slack ({unit})", figure(reports[0], "setup_slack_ns", scale, digits),
     figure(reports[1], "setup_slack_ns", scale, digits)),
    (f"worst hold slack ({unit})", figure(reports[0], "hold_slack_ns", scale, digits),
     figure(reports[1], "hold_slack_ns", scale, digits)),
    (f"mask paths into the input registers, setup at slow / hold at fast ({unit})", "no mask",
     f"{masks['eco'][('mask_to_input_register_setup_slack', 'slow')] * (1 if unit == 'ps' else 1):,.{digits}f}"
     f" / {masks['eco'][('mask_to_input_register_hold_slack', 'fast')]:,.{digits}f}"),
    (f"mask paths to any end, setup at slow / hold at fast ({unit})", "no mask",
     f"{masks['eco'][('mask_any_setup_slack', 'slow')]:,.{digits}f} / {masks['eco'][('mask_any_hold_slack', 'fast')]:,.{digits}f}"),
    (f"paths into the input registers, hold at fast ({unit})",
     f"{masks['base'][('into_input_register_hold_slack', 'fast')]:,.{digits}f}",
     f"{masks['eco'][('into_input_register_hold_slack', 'fast')]:,.{digits}f}"),
    ("placed cells", figure(reports[0], "placed_cells", digits=0), figure(reports[1], "placed_cells", digits=0)),
    ("cell area (um2)", figure(reports[0], "cell_area_um2"), figure(reports[1], "cell_area_um2")),
    ("utilization of the L", compared("utilization_L")["before"], compared("utilization_L")["after"]),
    ("utilization of the notch-edge strip", compared("utilization_notch_edge")["before"],
     compared("utilization_notch_edge")["after"]),
    ("wire length (um)", figure(reports[0], "wire_length_um", digits=0), figure(reports[1], "wire_length_um", digits=0)),
    ("power (mW)", figure(reports[0], "power_mw", digits=2), figure(reports[1], "power_mw", digits=2)),
    ("static IR drop (% of supply)", figure(reports[0], "ir_drop_pct", digits=2), figure(reports[1], "ir_drop_pct", digits=2)),
    (f"clock skew ({unit})", figure(reports[0], "clock_skew_ns", scale, digits),
     figure(reports[1], "clock_skew_ns", scale, digits)),
    (f"port skew ({unit})", figure(reports[0], "port_skew_ns", scale, digits),
     figure(reports[1], "port_skew_ns", scale, digits)),
]
for name in ("cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"):
    rows.append((name.replace("_", " ") + " (sign-off's frozen check)", "", figure(reports[1], name, digits=0)))

print(".. list-table::")
print("   :header-rows: 1")
print()
print("   * - figure")
print("     - release 1.0")
print("     - release 1.1 (ECO)")
for name, before, after in rows:
    print(f"   * - {name}")
    print(f"     - {before}")
    print(f"     - {after}")
