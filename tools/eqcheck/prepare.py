#!/usr/bin/env python3
import argparse
import glob
import os
import pathlib
import re
import shutil

SCAN_CELLS = {
    "asap7": re.compile(r"^\s*SDF[HL]x\d+_ASAP7_75t_\w+\s", re.M),
    "sg13g2": re.compile(r"^\s*sg13g2_sdf\w+\s", re.M),
}


def libraries(kit):
    platforms = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms"
    if kit == "asap7":
        found = []
        for vt in ("L", "R", "SL"):
            for group in ("SEQ", "INVBUF", "SIMPLE", "AO", "OA"):
                pattern = f"asap7sc7p5t_{group}_{vt}VT_SS_nldm_2*.lib*"
                found += sorted(glob.glob(str(platforms / "asap7/lib/NLDM" / pattern)))
        return found
    return [str(platforms / "ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")]


def drop_outputs(path, names):
    # the named outputs become inner wires, so that the check leaves them out
    text = path.read_text()
    header = re.search(r"module\s+almere_pum\s*\((.*?)\);", text, re.S)
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = ", ".join(port for port in ports if port not in names)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for name in names:
        pattern = r"(?:\s+\[[^\]]*\])?\s+" + re.escape(name) + r"\s*;"
        output = re.compile(r"^\s*output" + pattern + r"\n", re.M)
        wire = re.compile(r"^\s*wire" + pattern, re.M)
        declaration = output.search(text)
        if not declaration:
            raise SystemExit(f"{path}: no output {name}")
        replacement = "" if wire.search(text) else declaration.group(0).replace("output", "wire", 1)
        text = text[:declaration.start()] + replacement + text[declaration.end():]
    path.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, choices=sorted(SCAN_CELLS))
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--synth", required=True, type=pathlib.Path)
    parser.add_argument("--work", required=True, type=pathlib.Path)
    parser.add_argument("--budget", type=int, default=3600)
    arguments = parser.parse_args()

    work = arguments.work.resolve()
    inputs = work / "in"
    if work.exists():
        shutil.rmtree(work)
    (inputs / "netlist").mkdir(parents=True)
    shutil.copytree(arguments.synth / "reference", inputs / "reference")
    shutil.copytree(arguments.synth / "stages", inputs / "stages")
    shutil.copyfile(arguments.netlist, inputs / "netlist/almere_pum.v")

    # scan chains are compared in functional mode only, and their outputs are left out
    scan = bool(SCAN_CELLS[arguments.kit].search((inputs / "netlist/almere_pum.v").read_text()))
    if scan:
        drop_outputs(inputs / "reference/almere_pum.v", ["scan_out"])
        drop_outputs(inputs / "netlist/almere_pum.v", ["scan_out"])

    # an x of the RTL, such as a read past the end of an array, lets either value pass
    findings = (arguments.synth / "reference.findings").read_text().split("\n")
    unknown = any(line.split(" ", 1)[0] in ("x", "undriven", "full_case", "parallel_case") for line in findings)

    quoted = ", ".join(f"'{library}'" for library in libraries(arguments.kit))
    lines = [
        "input_paths:",
        "  - ['in/reference/almere_pum.v', 'in/reference/almere_pum.v.boxes']",
        "  - ['in/netlist/almere_pum.v', 'in/reference/almere_pum.v.boxes']",
        "verilog_design1_top: 'almere_pum'",
        "verilog_design2_top: 'almere_pum'",
        f"liberty_files: [{quoted}]",
        "mode: replace",
        f"golden_x: {'dont_care' if unknown else 'free'}",
        "coarse_cells: true",
        "clock: ['clk', 'pclk']",
        "control_rule: off",
        "hints: ['in/stages']",
    ]
    if scan:
        lines.append("constants: {scan_en: 0}")
    lines += [
        f"budget_wall_s: {arguments.budget}",
        "threads: 4",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (work / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
