#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import math
import pathlib
import re
import sys

POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
NETWORK_COLUMNS = ["instance", "master", "class", "clock", "level"]
COMPONENTS = ["internal", "switching", "leakage", "total"]
SPLITS = [
    ("internal", "internal_power_mw"),
    ("switching", "switching_power_mw"),
    ("leakage", "leakage_power_mw"),
    ("clock", "clock_power_mw"),
    ("sequential", "sequential_power_mw"),
    ("combinational", "combinational_power_mw"),
]
SUM_TOLERANCE = 0.005

CLASSES = ["clock buffers", "clock gates", "flops gated", "flops ungated", "hold buffers",
           "repair buffers", "other logic", "physical"]
NETWORK_CLASSES = {
    "clock_buffer": "clock buffers",
    "clock_gate": "clock gates",
    "register_gated": "flops gated",
    "register_ungated": "flops ungated",
    "physical": "physical",
}
HOLD = re.compile(r"hold\d+$")
REPAIR = re.compile(r"(rebuffer|fanout|input|output|max_cap|load_slew|split|wire)\d+$|scan_(in|out)_\d+_buffer$")

# Synthesis names the cells of the top module itself _N_, so they are kept apart from the
# cells that the flow added.
TOP_LEVEL = re.compile(r"_\d+_$")


class Failure(Exception):
    pass


def read_table(path, columns):
    path = pathlib.Path(path)
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Failure(f"{path} can't be read: {error}")
    if not lines or lines[0].split("\t") != columns:
        raise Failure(f"{path} does not begin with the header {' '.join(columns)}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(columns) or not fields[0]:
            raise Failure(f"{path} line {number}: unparsed line '{line[:80]}'")
        if fields[0] in rows:
            raise Failure(f"{path} line {number}: instance {fields[0]} is listed twice")
        rows[fields[0]] = fields[1:]
    if not rows:
        raise Failure(f"{path} holds no instance")
    return rows


def read_power(path):
    power = {}
    problems = []
    for name, fields in read_table(path, POWER_COLUMNS).items():
        try:
            values = [float(field) for field in fields[1:]]
        except ValueError:
            raise Failure(f"{path}: unparsed figures of {name}: {' '.join(fields[1:])}")
        if not all(math.isfinite(value) for value in values):
            raise Failure(f"{path}: figures of {name} are not finite: {' '.join(fields[1:])}")
        internal, switching, leakage, total = values
        if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-15):
            problems.append(f"{name}: total {total:.4g} W is not the sum of its parts, "
                            f"{internal + switching + leakage:.4g} W")
        power[name] = (fields[0], [value * 1e3 for value in values])
    return power, problems


def read_report(path, layout):
    try:
        report = json.loads(pathlib.Path(path).read_text())
    except (OSError, ValueError) as error:
        raise Failure(f"{path} can't be read: {error}")
    figures = report.get("figures", {}) if isinstance(report, dict) else {}
    split = {}
    for label, figure in SPLITS + [("total", "power_mw")]:
        value = figures.get(figure)
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise Failure(f"{path} has no figure {figure}; the power check of sign-off has not run there")
        split[label] = float(value)
    items = report.get("checks", {}).get("power", {}).get("items", [])
    run = next((item.get("text", "") for item in items if item.get("name") == "total"), "")
    if layout:
        digest = hashlib.sha256(pathlib.Path(layout).read_bytes()).hexdigest()
        named = {key: value for key, value in report.get("inputs", {}).items()
                 if pathlib.PurePath(key).name == pathlib.Path(layout).name}
        if digest not in named.values():
            raise Failure(f"{path} names no layout {pathlib.Path(layout).name} with the checksum of {layout} "
                          f"({digest[:12]}), so its power is of another layout")
    return split, run


def unit_of(name):
    match = re.match(r"(u_\w+)\.", name)
    if match:
        return match.group(1)
    if TOP_LEVEL.match(name):
        return "top level"
    return "flow-added"


def class_of(name, network_class):
    if network_class in NETWORK_CLASSES:
        return NETWORK_CLASSES[network_class]
    if network_class == "buffer" and HOLD.match(name):
        return "hold buffers"
    if network_class == "buffer" and REPAIR.match(name):
        return "repair buffers"
    if network_class in ("buffer", "logic"):
        return "other logic"
    raise Failure(f"the clock network table gives {name} the unknown class {network_class}")


def register_group(name):
    name = re.sub(r"\$_\w+_$", "", name)
    while re.search(r"\[\d+\]$", name):
        name = re.sub(r"\[\d+\]$", "", name)
    return name


def add(sums, key, values):
    entry = sums.setdefault(key, [0, 0.0, 0.0, 0.0, 0.0])
    entry[0] += 1
    for index, value in enumerate(values):
        entry[index + 1] += value


def main():
    parser = argparse.ArgumentParser(
        description="Break sign-off's power of a layout down by unit and by cell class.")
    parser.add_argument("--instances", required=True, help="sign-off's per-instance power table")
    parser.add_argument("--report", required=True, help="sign-off's report of the same layout")
    parser.add_argument("--clock-network", required=True, help="the cells of the layout by class, with their clock")
    parser.add_argument("--layout", help="the layout's DEF, which the report must name")
    parser.add_argument("--out", help="a copy of the printed breakdown")
    parser.add_argument("--csv", help="the breakdown as CSV")
    arguments = parser.parse_args()

    for path in (arguments.out, arguments.csv):
        if path:
            pathlib.Path(path).unlink(missing_ok=True)
    lines = []
    rows = []
    try:
        split, run = read_report(arguments.report, arguments.layout)
        power, problems = read_power(arguments.instances)
        network = read_table(arguments.clock_network, NETWORK_COLUMNS)

        # every instance placed by the netlist, and the same cells on both sides
        unknown = sorted(set(power) - set(network), key=lambda name: (-abs(power[name][1][3]), name))
        for name in unknown[:20]:
            problems.append(f"{name} ({power[name][0]}) is not in the layout's netlist")
        if len(unknown) > 20:
            problems.append(f"{len(unknown) - 20} more instances are not in the layout's netlist")
        absent = sorted(set(network) - set(power), key=lambda name: (network[name][1] == "physical", name))
        for name in absent[:20]:
            problems.append(f"{name} ({network[name][0]}) of the layout has no row in the power table")
        if len(absent) > 20:
            problems.append(f"{len(absent) - 20} more instances of the layout have no row in the power table")
        differ = sorted((name for name in set(power) & set(network) if power[name][0] != network[name][0]),
                        key=lambda name: (network[name][1] == "physical", name))
        for name in differ[:20]:
            problems.append(f"{name} is {power[name][0]} in the power table and {network[name][0]} in the layout")
        if len(differ) > 20:
            problems.append(f"{len(differ) - 20} more instances differ in their cell")
        if problems:
            count = f"{len(problems)} problem" + ("s" if len(problems) > 1 else "")
            raise Failure("\n  ".join([f"{count} in {arguments.instances}:"] + problems))

        units = {}
        classes = {}
        matrix = {}
        groups = {}
        totals = [0.0] * 4
        for name, (cell, values) in power.items():
            unit = unit_of(name)
            cell_class = class_of(name, network[name][1])
            add(units, unit, values)
            add(classes, cell_class, values)
            add(matrix, (unit, cell_class), values)
            if cell_class.startswith("flops"):
                group = groups.setdefault(register_group(name), {"classes": set(), "sums": {}})
                group["classes"].add(cell_class.removeprefix("flops "))
                add(group["sums"], "all", values)
            totals = [total + value for total, value in zip(totals, values)]
        total = totals[3]

        # sign-off's split
        lines.append(f"power of {arguments.instances}")
        lines.append(f"sign-off report {arguments.report}: {run or 'no run named'}")
        lines.append(f"  {'total':14}{split['total']:10.3f} mW")
        for label, _ in SPLITS:
            lines.append(f"  {label:14}{split[label]:10.3f} mW {100 * split[label] / split['total']:6.1f}%")
            rows.append(["report", label, "", "", "", "", "", f"{split[label]:.6f}",
                         f"{100 * split[label] / split['total']:.2f}"])
        lines.append(f"  internal + switching + leakage {sum(split[label] for label in COMPONENTS[:3]):.3f} mW, "
                     f"clock + sequential + combinational "
                     f"{split['clock'] + split['sequential'] + split['combinational']:.3f} mW")
        lines.append("")
        lines.append(f"per-instance sum of {len(power)} instances:")
        for index, label in enumerate(COMPONENTS):
            difference = 100 * (totals[index] / split[label] - 1) if split[label] else float("nan")
            lines.append(f"  {label:14}{totals[index]:10.3f} mW against the report's {split[label]:.3f} mW "
                         f"({difference:+.2f}%)")

        def table(title, sums, order):
            header = f"  {title:22}{'count':>8}{'internal':>11}{'switching':>11}{'leakage':>11}{'total':>11}{'share':>8}"
            lines.extend(["", f"by {title} (mW)", header])
            for key in order:
                count, internal, switching, leakage, key_total = sums.get(key, [0, 0.0, 0.0, 0.0, 0.0])
                lines.append(f"  {key:22}{count:8d}{internal:11.3f}{switching:11.3f}{leakage:11.4f}"
                             f"{key_total:11.3f}{100 * key_total / total:7.1f}%")
                rows.append([title, key, "", count, f"{internal:.6f}", f"{switching:.6f}", f"{leakage:.6f}",
                             f"{key_total:.6f}", f"{100 * key_total / total:.2f}"])
            lines.append(f"  {'total':22}{len(power):8d}{totals[0]:11.3f}{totals[1]:11.3f}{totals[2]:11.4f}"
                         f"{total:11.3f}{100.0:7.1f}%")

        unit_order = sorted((unit for unit in units if unit.startswith("u_")), key=lambda unit: -units[unit][4])
        unit_order += [unit for unit in ("top level", "flow-added") if unit in units]
        table("unit", units, unit_order)
        table("class", classes, CLASSES)

        # unit by class
        short = {"clock buffers": "clk buf", "clock gates": "clk gate", "flops gated": "ff gated",
                 "flops ungated": "ff ungated", "hold buffers": "hold buf", "repair buffers": "repair buf",
                 "other logic": "logic", "physical": "physical"}
        lines.extend(["", "unit by class, total (mW)",
                      f"  {'unit':18}" + "".join(f"{short[name]:>11}" for name in CLASSES) + f"{'total':>11}"])
        for unit in unit_order:
            cells = [matrix.get((unit, name), [0, 0.0, 0.0, 0.0, 0.0]) for name in CLASSES]
            lines.append(f"  {unit:18}" + "".join(f"{entry[4]:11.3f}" if entry[0] else f"{'-':>11}" for entry in cells)
                         + f"{units[unit][4]:11.3f}")
            for name, entry in zip(CLASSES, cells):
                if entry[0]:
                    rows.append(["unit by class", unit, name, entry[0], f"{entry[1]:.6f}", f"{entry[2]:.6f}",
                                 f"{entry[3]:.6f}", f"{entry[4]:.6f}", f"{100 * entry[4] / total:.2f}"])

        # register groups, bit and array indices removed
        def group_table(title, names):
            lines.extend(["", title, f"  {'register':52}{'flops':>7}{'gating':>16}{'total mW':>10}{'share':>8}"])
            for name in names:
                count, internal, switching, leakage, group_total = groups[name]["sums"]["all"]
                gating = " and ".join(sorted(groups[name]["classes"]))
                lines.append(f"  {name:52}{count:7d}{gating:>16}{group_total:10.4f}{100 * group_total / total:7.2f}%")
                rows.append([title.split(",")[0], name, gating, count, f"{internal:.6f}", f"{switching:.6f}",
                             f"{leakage:.6f}", f"{group_total:.6f}", f"{100 * group_total / total:.2f}"])

        ranked = sorted(groups, key=lambda name: -groups[name]["sums"]["all"][4])
        group_table("register groups of u_regs, the largest 15", [name for name in ranked if name.startswith("u_regs.")][:15])
        group_table("register groups of the design, the largest 25", ranked[:25])

        lines.append("")
        clock_network = classes.get("clock buffers", [0] * 5)[4] + classes.get("clock gates", [0] * 5)[4]
        lines.append(f"clock buffers and gates {clock_network:.3f} mW, against the report's clock group "
                     f"{split['clock']:.3f} mW")
        difference = total / split["total"] - 1
        if abs(difference) > SUM_TOLERANCE:
            raise Failure(f"the per-instance sum {total:.3f} mW differs from the report's {split['total']:.3f} mW "
                          f"by {100 * difference:+.2f}%, over {100 * SUM_TOLERANCE:.1f}%")
    except (Failure, OSError) as error:
        print("\n".join(lines))
        print(f"power breakdown FAIL: {error}")
        return 1

    lines.append(f"power breakdown PASS: the per-instance sum {total:.3f} mW is within {100 * SUM_TOLERANCE:.1f}% "
                 f"of the report's {split['total']:.3f} mW ({100 * difference:+.2f}%)")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.out:
        pathlib.Path(arguments.out).write_text(text)
    if arguments.csv:
        with open(arguments.csv, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["section", "name", "class", "count", "internal_mw", "switching_mw", "leakage_mw",
                             "total_mw", "share_pct"])
            writer.writerows(rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
