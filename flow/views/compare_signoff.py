#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import pathlib
import re
import subprocess
import sys

PORTS_TCL = pathlib.Path(__file__).with_name("signoff_ports.tcl")

# port groups of the table, in its order
GROUPS = [
    ("tower_in_*", "input", r"tower_in_"),
    ("apb_* inputs", "input", r"apb_"),
    ("scan_in", "input", r"scan_in\["),
    ("tower_out_*", "output", r"tower_out_"),
    ("apb_prdata", "output", r"apb_prdata\["),
    ("apb_pready", "output", r"apb_pready$"),
    ("apb_pslverr", "output", r"apb_pslverr$"),
    ("scan_out", "output", r"scan_out\["),
]
CHECKS = {"input": ["setup", "hold"], "output": ["clock_to_output_max", "clock_to_output_min"]}


def fail(message):
    sys.exit(f"compare sign-off: {message}")


# sign-off's session

def shown(path, root):
    """a path inside the project as seen from its root"""
    path = pathlib.Path(path)
    return str(path.relative_to(root)) if path.is_relative_to(root) else str(path)


def same_layout(signoff, views, root):
    """fails unless the views' manifest and sign-off's report name the same layout"""
    manifest, report = views / "manifest.txt", signoff / "report.json"
    for path in (manifest, report):
        if not path.is_file():
            fail(f"{path} is missing")
    first = manifest.read_text().split("\n", 1)[0].split()
    if len(first) != 2 or not first[1].startswith("/"):
        fail(f"{manifest} does not begin with the checksum of the views' layout")
    inputs = json.loads(report.read_text()).get("inputs", {})
    layouts = {name: digest for name, digest in inputs.items() if name.endswith((".def", ".odb"))}
    if first[0] not in layouts.values():
        read = ", ".join(f"{name} ({digest[:12]})" for name, digest in layouts.items()) or "no layout"
        fail(f"the views were written from {shown(first[1], root)} ({first[0][:12]}), "
             f"and sign-off in {shown(signoff, root)} read {read}")
    return shown(first[1], root)


def session_script(signoff, mode, corner, work, root, step):
    """sign-off's sta.tcl for the mode and corner, on the files of its output folder, with the port steps added"""
    source = signoff / "timing" / mode / corner / "sta.tcl"
    if not source.is_file():
        fail(f"{source} is missing")
    text = source.read_text()
    here = re.search(r'^set ::so::here "([^"]+)"$', text, re.M)
    old_root = re.search(r'^set ::so::root "([^"]+)"$', text, re.M)
    if not here or not old_root or not here.group(1).endswith(f"/timing/{mode}/{corner}"):
        fail(f"{source} does not name its folder and the project's root as expected")
    old_out = here.group(1)[:-len(f"/timing/{mode}/{corner}")]

    lines = []
    for line in text.splitlines():
        if line.startswith("set ::so::here "):
            line = f'set ::so::here "{work}"'
        elif line.startswith("set ::so::facts "):
            line = f'set ::so::facts "{work / "facts.tsv"}"'
        elif line.startswith(("set ::so::root ", "set ::so::sdc ")):
            line = line.replace(old_root.group(1), str(root))
        lines.append(line.replace(old_out, str(signoff)))
    text = "\n".join(lines) + "\n"
    read = [line for line in lines if re.match(r"set ::so::(odb|libs|spef|sdc|helper) ", line)]
    for path in re.findall(r'"(/[^"]+)"', "\n".join(read)):
        if not pathlib.Path(path).is_file():
            fail(f"{source} reads {path}, which is missing")

    # The first session records the ports in sign-off's own setting, the second times their
    # paths from the clock port's edge (signoff_ports.tcl). Both leave out sign-off's reports.
    def once(pattern):
        found = [match for match in re.finditer(pattern, text, re.M | re.S)]
        if len(found) != 1:
            fail(f"{source} holds {len(found)} matches of {pattern!r}, not one")
        return found[0]

    constrain = once(r"^::so::constrain\n")
    reports = once(r"^namespace eval ::so \{\n    proc sdc_calls.*?\n(?=::so::emit end; close \$::so::out$)")
    before = f"source {{{PORTS_TCL}}}\n"
    after = ""
    if step == "arcs":
        before += "ports::drop_port_constraints\n"
        after = f"ports::set_port_constraints {{{work / 'ports.tsv'}}}\n"
    report = f"ports::record_{step} {{{work / (step + '.tsv')}}}\n"
    return (text[:constrain.start()] + before + constrain.group(0) + after
            + text[constrain.end():reports.start()] + report + text[reports.end():])


def run_session(signoff, mode, corner, work, root, step, threads):
    work.mkdir(parents=True, exist_ok=True)
    script = work / f"{step}.tcl"
    script.write_text(session_script(signoff, mode, corner, work, root, step))
    log = work / f"{step}.log"
    with log.open("w") as out:
        status = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", str(threads), "-exit", str(script)],
                                cwd=work, stdout=out, stderr=subprocess.STDOUT).returncode
    table = work / f"{step}.tsv"
    if status != 0 or "SCRIPT FINISHED" not in log.read_text() or not table.is_file() \
            or table.read_text().splitlines()[-1:] != ["end"]:
        fail(f"the {step} session of {mode} {corner} did not finish, see {log}")
    return table


def signoff_figures(signoff, mode, corner, work, root, threads, reuse):
    folder = work / mode / corner
    done = [folder / "ports.tsv", folder / "arcs.tsv"]
    if not (reuse and all(path.is_file() and path.read_text().endswith("end\n") for path in done)):
        run_session(signoff, mode, corner, folder, root, "ports", threads)
        run_session(signoff, mode, corner, folder, root, "arcs", threads)

    ports = {}
    for fields in (line.split("\t") for line in (folder / "ports.tsv").read_text().splitlines()):
        if fields[0] == "clock":
            ports[fields[1]] = {"clock": fields[1], "slews": [float(value) * 1000 for value in fields[2:6]]}
        elif fields[0] == "port":
            ports[fields[1]] = {"direction": fields[2], "clock": fields[3],
                                "slews": [float(value) * 1000 for value in fields[4:8]], "load": float(fields[8])}
    arcs = {}
    for fields in (line.split("\t") for line in (folder / "arcs.tsv").read_text().splitlines()):
        if fields[0] == "arc":
            arcs[(fields[1], fields[2])] = (fields[3], float(fields[4]) * 1000, fields[5])
    return ports, arcs


# Liberty

class Group:
    def __init__(self, kind, args):
        self.kind, self.args, self.attributes, self.groups = kind, args, {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(), flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def body(group):
        while tokens[position] != "}":
            name = take()
            if tokens[position] == ":":
                take()
                value = ""
                while tokens[position] != ";":
                    if tokens[position] == "}":
                        fail(f"{path}: attribute {name} has no end")
                    value += take()
                take()
                group.attributes[name] = value.strip('"')
                continue
            if take() != "(":
                fail(f"{path}: unexpected {name} near token {position}")
            args = []
            while tokens[position] != ")":
                word = take()
                if word != ",":
                    args.append(word.strip('"'))
            take()
            if tokens[position] == "{":
                take()
                child = Group(name, args)
                body(child)
                take()
                group.groups.append(child)
            else:
                group.attributes[name] = args
                if tokens[position] == ";":
                    take()

    root = Group("file", [])
    while position < len(tokens):
        name = take()
        take()
        args = []
        while tokens[position] != ")":
            word = take()
            if word != ",":
                args.append(word.strip('"'))
        take()
        take()
        child = Group(name, args)
        body(child)
        take()
        root.groups.append(child)
    libraries = root.find("library")
    if len(libraries) != 1:
        fail(f"{path} holds {len(libraries)} libraries")
    return libraries[0]


def numbers(value):
    if isinstance(value, list):
        value = ",".join(value)
    return [float(word) for word in value.replace('"', "").split(",") if word.strip()]


def unit(text, units):
    match = re.fullmatch(r"\s*([\d.]+)\s*([a-zA-Z]+)\s*", text)
    if not match or match.group(2).lower() not in units:
        fail(f"unit {text!r} not understood")
    return float(match.group(1)) * units[match.group(2).lower()]


def interpolate(axis, value):
    """the two points of an axis around a value, and the weight of the second; past an end the
    nearest two points extrapolate, as the timer does"""
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = next((index for index, point in enumerate(axis) if point >= value), len(axis) - 1)
    upper = min(max(upper, 1), len(axis) - 1)
    lower = upper - 1
    return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])


class Model:
    def __init__(self, path):
        library = read_liberty(path)
        self.time = unit(library.attributes["time_unit"], {"ps": 1.0, "ns": 1000.0})
        load = library.attributes["capacitive_load_unit"]
        self.capacitance = float(load[0]) * {"ff": 1.0, "pf": 1000.0}[load[1].lower()]
        self.templates = {group.args[0]: group for group in library.find("lu_table_template")}
        cells = library.find("cell")
        if len(cells) != 1:
            fail(f"{path} holds {len(cells)} cells")
        self.pins, self.capacitances = {}, {}
        for pin in cells[0].find("pin") + [member for bus in cells[0].find("bus") for member in bus.find("pin")]:
            self.pins[pin.args[0]] = pin.find("timing")
            self.capacitances[pin.args[0]] = float(pin.attributes.get("capacitance", 0)) * self.capacitance

    def table(self, group, values):
        """a table's value in ps, where values gives the timer's figure (ps or fF) for each variable"""
        template = self.templates.get(group.args[0]) if group.args else None
        variables, axes = [], []
        for index in (1, 2):
            name = (template.attributes if template else {}).get(f"variable_{index}")
            if name is None:
                continue
            axis = group.attributes.get(f"index_{index}") or template.attributes.get(f"index_{index}")
            scale = self.capacitance if "capacitance" in name else self.time
            variables.append(values[name] / scale)
            axes.append(numbers(axis))
        flat = numbers(group.attributes["values"])
        if len(axes) == 2:
            width = len(axes[1])
            grid = [flat[row * width:(row + 1) * width] for row in range(len(axes[0]))]
            a0, a1, weight_a = interpolate(axes[0], variables[0])
            b0, b1, weight_b = interpolate(axes[1], variables[1])
            low = grid[a0][b0] + (grid[a0][b1] - grid[a0][b0]) * weight_b
            high = grid[a1][b0] + (grid[a1][b1] - grid[a1][b0]) * weight_b
            result = low + (high - low) * weight_a
        elif len(axes) == 1:
            a0, a1, weight = interpolate(axes[0], variables[0])
            result = flat[a0] + (flat[a1] - flat[a0]) * weight
        else:
            result = flat[0]
        return result * self.time

    def timed(self, port):
        """whether the model holds a check or delay arc at a port"""
        return bool(self.pins.get(port))

    def insertion(self, clock):
        """the model's least and greatest clock tree path for a rising edge without slew, in ps"""
        found = {}
        for timing in self.pins.get(clock, []):
            kind = timing.attributes.get("timing_type")
            for group in timing.find("cell_rise") if kind in ("min_clock_tree_path", "max_clock_tree_path") else []:
                found[kind] = self.table(group, {"input_net_transition": 0.0})
        return found.get("min_clock_tree_path"), found.get("max_clock_tree_path")

    def figures(self, port, clock, slews, clock_slews, load):
        """setup and hold or both clock-to-output times of a port, in ps, at sign-off's slews and load"""
        rise_max, fall_max, rise_min, fall_min = slews
        clock_max, clock_min = clock_slews[0], clock_slews[2]
        # The timer adds an output's own pin capacitance, the block's wire to the port, to the
        # load on the net that it drives.
        load += self.capacitances.get(port, 0)
        found = {}
        for timing in self.pins.get(port, []):
            if timing.attributes.get("related_pin") != clock:
                continue
            kind = timing.attributes.get("timing_type")
            if kind in ("setup_rising", "hold_rising"):
                check = "setup" if kind == "setup_rising" else "hold"
                clock_slew = clock_max if check == "setup" else clock_min
                for table, data_slew in (("rise_constraint", rise_max if check == "setup" else rise_min),
                                         ("fall_constraint", fall_max if check == "setup" else fall_min)):
                    for group in timing.find(table):
                        value = self.table(group, {"related_pin_transition": clock_slew,
                                                   "constrained_pin_transition": data_slew})
                        found[check] = max(found.get(check, value), value)
            elif kind == "rising_edge":
                for check, clock_slew, pick in (("clock_to_output_max", clock_max, max),
                                                ("clock_to_output_min", clock_min, min)):
                    for table in ("cell_rise", "cell_fall"):
                        for group in timing.find(table):
                            value = self.table(group, {"input_net_transition": clock_slew,
                                                       "total_output_net_capacitance": load})
                            found[check] = pick(found.get(check, value), value)
        return found


# comparison

def margin(check, model, signoff):
    """how far the model lies on the safe side of sign-off, in ps"""
    return signoff - model if check == "clock_to_output_min" else model - signoff


def compare(mode, corner, model, ports, arcs, tolerance):
    """the table's rows, a line for each bit, whether a model is optimistic, and the arcs of the
    model that sign-off's mode does not time"""
    rows, bits, optimistic, untimed = [], [], False, []
    clocks = {name: entry["slews"] for name, entry in ports.items() if "direction" not in entry}
    for label, direction, pattern in GROUPS:
        members = [name for name, entry in ports.items()
                   if entry.get("direction") == direction and re.match(pattern, name)]
        for clock in sorted({ports[name]["clock"] for name in members}):
            names = [name for name in members if ports[name]["clock"] == clock]
            group = label if len(names) > 1 else names[0]

            # ports that no path of sign-off's mode reaches
            if clock == "-":
                held = [name for name in names if model.timed(name)]
                if held and mode == "func":
                    fail(f"{mode} {corner}: the model times {', '.join(held[:4])}, which sign-off does not")
                if held:
                    untimed.append(f"{group}, every arc ({len(held)} ports)")
                continue

            for check in CHECKS[direction]:
                modelled, signed = {}, {}
                for name in names:
                    entry = ports[name]
                    figures = model.figures(name, clock, entry["slews"], clocks[clock], entry["load"])
                    if check in figures:
                        modelled[name] = figures[check]
                    if (name, check) in arcs:
                        signed[name] = arcs[(name, check)][1]

                # In shift the models may hold arcs that the mode does not time, never the reverse.
                missing, extra = sorted(set(signed) - set(modelled)), sorted(set(modelled) - set(signed))
                if missing or (extra and mode == "func"):
                    only = missing or extra
                    fail(f"{mode} {corner}: {check} of {', '.join(only[:4])} is in one of the model and sign-off only")
                if extra:
                    untimed.append(f"{group}, {check.replace('_', ' ')} ({len(extra)} ports)")
                if not signed:
                    continue

                pick = min if check == "clock_to_output_min" else max
                worst_model = pick(modelled[name] for name in signed)
                worst_signoff = pick(signed.values())
                group_margin = margin(check, worst_model, worst_signoff)
                for name in sorted(signed):
                    bits.append(f"{name}\t{check}\t{clock}\t{modelled[name]:.2f}\t{signed[name]:.2f}\t"
                                f"{margin(check, modelled[name], signed[name]):+.2f}\t{arcs[(name, check)][2]}")
                bit, bit_margin = min(((name, margin(check, modelled[name], signed[name])) for name in signed),
                                      key=lambda pair: pair[1])
                bad = min(group_margin, bit_margin) < -tolerance
                optimistic |= bad
                rows.append([mode, corner, group, clock, check.replace("_", " "), f"{worst_model:.1f}",
                             f"{worst_signoff:.1f}", f"{group_margin:+.1f}", f"{bit_margin:+.1f} {bit}",
                             "optimistic" if bad else "no"])
    return rows, bits, optimistic, untimed


def print_table(rows):
    header = ["mode", "corner", "ports", "clock", "check", "model ps", "sign-off ps", "margin ps",
              "worst bit, margin ps", "optimistic"]
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(word.ljust(width) for word, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(word).ljust(width) for word, width in zip(row, widths)).rstrip())
    print(rule)


def main():
    parser = argparse.ArgumentParser(
        description="Compare the port arcs of a build's Liberty models with the same paths in sign-off's timing "
                    "sessions of the same layout, and fail where a model is optimistic.")
    parser.add_argument("--signoff", type=pathlib.Path, required=True, help="sign-off's output folder of the build")
    parser.add_argument("--views", type=pathlib.Path, required=True, help="folder of almere_pum_CORNER.lib")
    parser.add_argument("--corners", nargs="+", required=True, help="corners of the functional mode")
    parser.add_argument("--shift-corners", nargs="*", default=[],
                        help="corners at which the same models are held against sign-off's shift mode")
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--root", type=pathlib.Path, default=pathlib.Path.cwd(), help="the project's root")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps allowed on the optimistic side")
    parser.add_argument("--reuse", action="store_true", help="read the sessions' tables of an earlier run")
    args = parser.parse_args()

    signoff, work, root = args.signoff.resolve(), args.work.resolve(), args.root.resolve()
    layout = same_layout(args.signoff, args.views, pathlib.Path.cwd())
    corners = list(dict.fromkeys(args.corners + args.shift_corners))
    libraries = {corner: args.views / f"almere_pum_{corner}.lib" for corner in corners}
    for path in libraries.values():
        if not path.is_file():
            fail(f"{path} is missing")
    models = {corner: Model(path) for corner, path in libraries.items()}

    # at most one session for each thread
    sessions = [("func", corner) for corner in args.corners] + [("shift", corner) for corner in args.shift_corners]
    workers = max(1, min(len(sessions), args.threads))
    threads = max(1, args.threads // workers)
    with concurrent.futures.ThreadPoolExecutor(workers) as pool:
        running = {session: pool.submit(signoff_figures, signoff, *session, work, root, threads, args.reuse)
                   for session in sessions}
        figures = {session: future.result() for session, future in running.items()}

    rows, notes, optimistic = [], [], False
    for mode, corner in sessions:
        ports, arcs = figures[(mode, corner)]
        model = models[corner]
        session_rows, bits, session_optimistic, untimed = compare(mode, corner, model, ports, arcs, args.tolerance)
        if mode == "func":
            for clock in sorted(name for name, entry in ports.items() if "direction" not in entry):
                least, greatest = model.insertion(clock)
                if least is None or greatest is None:
                    fail(f"{libraries[corner]} has no clock tree paths on {clock}")
                notes.append(f"insertion delay of the model, {corner} {clock}: {least:.1f} to {greatest:.1f} ps")
        if untimed:
            notes.append(f"arcs of the model that sign-off does not time in {mode} at {corner}: {'; '.join(untimed)}")
        (work / mode / corner / "bits.tsv").write_text("port\tcheck\tclock\tmodel ps\tsign-off ps\tmargin ps\t"
                                                       "sign-off's register\n" + "\n".join(bits) + "\n")
        rows += session_rows
        optimistic |= session_optimistic
    print_table(rows)
    print("\n".join(notes))
    covered = f"func at {' '.join(args.corners)}" + (f", shift at {' '.join(args.shift_corners)}" if args.shift_corners else "")
    print(f"layout: {layout}")
    print(f"compare sign-off: {'FAIL, a model is optimistic' if optimistic else 'PASS'} "
          f"({len(rows)} rows, {covered}, tolerance {args.tolerance} ps)")
    sys.exit(1 if optimistic else 0)


if __name__ == "__main__":
    main()
