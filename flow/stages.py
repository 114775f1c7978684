#!/usr/bin/env python3
import argparse
import hashlib
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

import yaml

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOW_HOME = pathlib.Path(os.environ["FLOW_HOME"])

# step, make targets, stage whose variables it reads, DEF written after it
STEPS = [
    ("1_synth", ["do-1_synth"], "synth", None),
    ("2_1_floorplan", ["do-2_1_floorplan"], "floorplan", None),
    ("2_2_floorplan_macro", ["do-2_2_floorplan_macro"], "floorplan", None),
    ("2_3_floorplan_tapcell", ["do-2_3_floorplan_tapcell"], "floorplan", None),
    ("2_4_floorplan_pdn", ["do-2_4_floorplan_pdn", "do-2_floorplan", "do-2_floorplan.sdc"], "floorplan",
     "2_floorplan"),
    ("3_1_place_gp_skip_io", ["do-3_1_place_gp_skip_io"], "place", None),
    ("3_2_place_iop", ["do-3_2_place_iop"], "place", None),
    ("3_3_place_gp", ["do-3_3_place_gp"], "place", "3_3_place_gp"),
    ("3_4_place_resized", ["do-3_4_place_resized"], "place", "3_4_place_resized"),
    ("3_5_place_dp", ["do-3_5_place_dp", "do-3_place", "do-3_place.sdc"], "place", "3_place"),
    ("4_1_cts", ["do-4_1_cts", "do-4_cts"], "cts", "4_cts"),
    ("5_1_grt", ["do-5_1_grt"], "grt", "5_1_grt"),
    ("5_2_route", ["do-5_2_route"], "route", "5_2_route"),
    ("5_3_fillcell", ["do-5_3_fillcell", "do-5_route", "do-5_route.sdc"], "route", "5_route"),
    ("6_1_fill", ["do-6_1_fill", "do-6_1_fill.sdc", "do-6_final.sdc"], "final", None),
    ("6_report", ["do-6_report"], "final", None),
    ("6_gds", ["do-gds"], "final", None),
]

# results of the steps whose output is not STEP.odb
OUTPUTS = {
    "6_report": ["6_final.odb", "6_final.def", "6_final.v"],
    "6_gds": ["6_final.gds"],
}

# hooks, scripts and the project's own settings, each read first by one step; a change of
# one reruns that step and all after it
STEP_VARIABLES = {
    "2_1_floorplan": ["PRE_FLOORPLAN_TCL", "POST_FLOORPLAN_TCL", "FOOTPRINT_TCL", "MAKE_TRACKS",
                      "PUM_UTILIZATION", "PUM_CORE_MARGIN", "PUM_FIXED_SIDE", "PINS_ON_HORIZONTAL_EDGES",
                      "PINS_ON_VERTICAL_EDGES", "SCAN_FLOP_MAP", "SCAN_DATA_PIN", "SCAN_ENABLE_PIN", "SCAN_KEEP",
                      "LAYER_PARASITICS_FILE"],
    "2_2_floorplan_macro": ["PRE_MACRO_PLACE_TCL", "POST_MACRO_PLACE_TCL"],
    "2_3_floorplan_tapcell": ["PRE_TAPCELL_TCL", "POST_TAPCELL_TCL", "TAPCELL_TCL"],
    "2_4_floorplan_pdn": ["PRE_PDN_TCL", "POST_PDN_TCL", "PDN_TCL"],
    "3_1_place_gp_skip_io": ["PRE_GLOBAL_PLACE_SKIP_IO_TCL", "POST_GLOBAL_PLACE_SKIP_IO_TCL"],
    "3_2_place_iop": ["PRE_IO_PLACEMENT_TCL", "POST_IO_PLACEMENT_TCL"],
    "3_3_place_gp": ["PRE_GLOBAL_PLACE_TCL", "POST_GLOBAL_PLACE_TCL", "DELAY_REGION_BOXES"],
    "3_4_place_resized": ["PRE_RESIZE_TCL", "POST_RESIZE_TCL", "SCAN_PORT_BUFFER", "SCAN_CLOCK_GROUPS", "SPARE_CELLS",
                          "SPARE_CHANNEL", "SPARE_TIE_FANOUT"],
    "3_5_place_dp": ["PRE_DETAIL_PLACE_TCL", "POST_DETAIL_PLACE_TCL"],
    "4_1_cts": ["PRE_CTS_TCL", "POST_CTS_TCL", "PUM_SDC", "CTS_LIMITS", "CTS_DONT_USE", "CLOCK_WIRE_LAYER", "CLOCK_TRUNK_BUFFER",
                "CLOCK_BALANCE_CELLS", "CLOCK_BALANCE_GATES", "CLOCK_BALANCE_TOLERANCE", "CLOCK_BALANCE_PASSES",
                "CLOCK_LEAD_MAX",
                "CLOCK_LEAD_LEVELS", "HOLD_DELAY_CELLS"],
    "5_1_grt": ["PRE_GLOBAL_ROUTE_TCL", "POST_GLOBAL_ROUTE_TCL", "GLOBAL_ROUTE_ADJUSTMENTS", "GLOBAL_ROUTE_HOLD_SLACK_MARGIN"],
    "5_2_route": ["PRE_DETAIL_ROUTE_TCL", "POST_DETAIL_ROUTE_TCL"],
    "5_3_fillcell": ["PRE_FILLCELL_TCL", "POST_FILLCELL_TCL"],
    "6_1_fill": ["PRE_DENSITY_FILL_TCL", "POST_DENSITY_FILL_TCL"],
    "6_report": ["PRE_FINAL_REPORT_TCL", "POST_FINAL_REPORT_TCL"],
    "6_gds": ["GDS_ALLOW_EMPTY"],
    # read only by the report scripts
    "reports": ["TYPICAL_LIB_FILES"],
}


# Variables given on the command line of the project's make reach the flow's make through
# MAKEFLAGS and would count as inputs of every step, so the flow gets only the overrides.
FLOW_ENVIRONMENT = {name: value for name, value in os.environ.items()
                    if name not in ("MAKEFLAGS", "MFLAGS", "MAKEOVERRIDES", "MAKELEVEL")}


def make_command(args, overrides, targets):
    return ["make", "--no-print-directory", "-f", str(FLOW_HOME / "Makefile"),
            f"DESIGN_CONFIG={args.config.resolve()}", f"WORK_HOME={args.work.resolve()}",
            *[f"{name}={value}" for name, value in overrides.items()], *targets]


def flow_variables(args, overrides):
    subprocess.run(make_command(args, overrides, ["vars"]), check=True, stdout=subprocess.DEVNULL,
                   env=FLOW_ENVIRONMENT)
    objects = args.work / "objects"
    found = {}
    for script in objects.glob("*/*/*/vars.sh"):
        for line in script.read_text().splitlines():
            match = re.match(r'export (\w+)="(.*)"$', line)
            # lists of what the results folder holds change as the flow runs
            if match and not re.match(r"RESULTS_(DEF|GDS|OAS|V|ODB)$", match.group(1)):
                found[match.group(1)] = match.group(2).replace("${FLOW_HOME}", str(FLOW_HOME))
    if not found:
        sys.exit("stages: the flow printed no variables")
    return found


def file_digest(path, seen):
    # project files count by content, with the project files that they name; installed ones by name and size
    path = path.resolve()
    if path in seen:
        return ""
    seen.add(path)
    if ROOT not in path.parents:
        return f"{path}:{path.stat().st_size}"
    text = path.read_bytes()
    digest = hashlib.sha256(text).hexdigest()
    for name in sorted(set(re.findall(rb"[\w./-]+\.(?:tcl|py|sdc|mk)\b", text))):
        candidate = path.parent / name.decode()
        if candidate.is_file():
            digest += file_digest(candidate, seen)
    return f"{path.relative_to(ROOT)}:{digest}"


def value_digest(value, work):
    # Files that the flow writes into its own folder, such as the final GDS, are outputs and
    # count by name alone.
    parts = [value.replace(str(ROOT), ".")]
    seen = set()
    for token in value.split():
        candidate = pathlib.Path(token)
        if candidate.is_absolute() and candidate.is_file() and work not in candidate.resolve().parents:
            parts.append(file_digest(candidate, seen))
    return "\n".join(parts)


def stage_of_variables():
    table = yaml.safe_load((FLOW_HOME / "scripts" / "variables.yaml").read_text())
    return {name: entry.get("stages", []) for name, entry in table.items()}


# The configuration file counts by the variables that it sets, so that a setting of a late
# step does not rerun the early ones.
IGNORED = {"DESIGN_CONFIG", "DESIGN_DIR"}


def step_inputs(step, stage, variables, stages_of):
    own = {name for names in STEP_VARIABLES.values() for name in names}
    first_of_stage = next(name for name, _, group, _ in STEPS if group == stage)
    chosen = []
    for name in sorted(variables):
        if name in IGNORED:
            continue
        if name in own:
            if name in STEP_VARIABLES.get(step, []):
                chosen.append(name)
            continue
        groups = stages_of.get(name)
        # the project's own variables have no stage and may be read anywhere
        if groups is None or "All stages" in groups or (stage in groups and step == first_of_stage):
            chosen.append(name)
    return chosen


def tail(path, lines=40):
    if path.is_file():
        print("\n".join(path.read_text(errors="replace").splitlines()[-lines:]))


def main():
    parser = argparse.ArgumentParser(
        description="Run the flow's steps whose inputs changed, by content, up to the given step.")
    parser.add_argument("--config", type=pathlib.Path, required=True)
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--netlist", type=pathlib.Path, required=True)
    parser.add_argument("--sdc", type=pathlib.Path, required=True)
    parser.add_argument("--through", required=True, choices=[step for step, *_ in STEPS])
    parser.add_argument("overrides", nargs="*", help="NAME=VALUE for the flow's make")
    args = parser.parse_args()

    overrides = dict(item.split("=", 1) for item in args.overrides)
    variables = flow_variables(args, overrides)
    results = pathlib.Path(variables["RESULTS_DIR"])
    logs = pathlib.Path(variables["LOG_DIR"])
    results.mkdir(parents=True, exist_ok=True)

    # outline from the netlist, unless the configuration fixes the side
    outline = args.work / "outline.mk"
    lefs = [variables["SC_LEF"], *variables.get("ADDITIONAL_LEFS", "").split()]
    command = [sys.executable, str(ROOT / "flow" / "outline.py"), "--netlist", str(args.netlist),
               "--site", variables["PLACE_SITE"], "--utilization", variables["PUM_UTILIZATION"],
               "--margin", variables["PUM_CORE_MARGIN"], "--scan-map", variables.get("SCAN_FLOP_MAP", ""),
               "--scan-keep", variables.get("SCAN_KEEP", ""), "--out", str(outline)]
    command += [item for lef in lefs for item in ("--lef", lef)]
    if variables.get("PUM_FIXED_SIDE"):
        command += ["--side", variables["PUM_FIXED_SIDE"]]
    subprocess.run(command, check=True)
    for line in outline.read_text().splitlines():
        name, value = re.match(r"export (\w+) = (.*)", line).groups()
        overrides[name] = value
        variables[name] = value

    # the netlist and constraints enter as the flow's synthesis results
    for source, name in ((args.netlist, "1_2_yosys.v"), (args.sdc, "1_2_yosys.sdc")):
        target = results / name
        if not target.is_file() or target.read_bytes() != source.read_bytes():
            shutil.copyfile(source, target)

    tool = subprocess.run([os.environ["OPENROAD_EXE"], "-version"],
                          capture_output=True, text=True).stdout.strip()
    stages_of = stage_of_variables()
    previous = hashlib.sha256(tool.encode()).hexdigest()
    for step, targets, stage, def_name in STEPS:
        # each step's record holds the one before it, so a change reruns all later steps
        inputs = [f"after {previous}"]
        if step == "1_synth":
            for name in ("1_2_yosys.v", "1_2_yosys.sdc"):
                inputs.append(f"{name}:{hashlib.sha256((results / name).read_bytes()).hexdigest()}")
        for name in step_inputs(step, stage, variables, stages_of):
            inputs.append(f"{name}={value_digest(variables[name], args.work.resolve())}")
        record = "\n".join(inputs) + "\n"
        previous = hashlib.sha256(record.encode()).hexdigest()

        stamp = results / f"{step}.inputs"
        outputs = [results / name for name in OUTPUTS.get(step, [f"{step}.odb"])]
        outputs += [results / f"{def_name}.def"] if def_name else []
        if stamp.is_file() and stamp.read_text() == record and all(p.is_file() for p in outputs):
            print(f"stages: {step} is up to date")
        else:
            if stamp.is_file():
                stamp.rename(stamp.with_suffix(".inputs.old"))
            print(f"stages: {step} runs", flush=True)
            start = time.time()
            run = subprocess.run(make_command(args, overrides, targets), stdout=subprocess.DEVNULL,
                                 stderr=subprocess.STDOUT, env=FLOW_ENVIRONMENT)
            if run.returncode != 0:
                tail(logs / f"{step}.log")
                sys.exit(f"stages: {step} failed")
            if def_name:
                environment = dict(os.environ, ODB_FILE=str(results / f"{def_name}.odb"),
                                   DEF_FILE=str(results / f"{def_name}.def"))
                subprocess.run([os.environ["OPENROAD_EXE"], "-exit", "-no_init",
                                str(FLOW_HOME / "scripts" / "write_def.tcl")],
                               env=environment, check=True, stdout=subprocess.DEVNULL)
            stamp.write_text(record)
            print(f"stages: {step} took {time.time() - start:.0f} s", flush=True)
        if step == args.through:
            break


if __name__ == "__main__":
    main()
