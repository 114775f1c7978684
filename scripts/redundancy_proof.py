#!/usr/bin/env python3
import argparse
import collections
import multiprocessing
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile

import liberty_cells
from fault_universe import PHYSICAL_ONLY, read_faults
from scan_chains import Failure, read_netlist

CLOCKS = ("clk", "pclk")
SHOWN = 40
BATCH = 50


class NotHandled(Exception):
    pass


class Master:
    """The logic of one cell master, from its Liberty functions."""

    def __init__(self, cell):
        self.name = cell.name
        self.pins = cell.logic_pins()
        self.outputs = [pin for pin in self.pins if cell.direction(pin) == "output"]
        self.inputs = [pin for pin in self.pins if cell.direction(pin) == "input"]
        self.kind = None
        self.reason = ""
        self.functions = {}
        gating = cell.attributes.get("clock_gating_integrated_cell")
        if cell.buses or cell.inouts() or cell.undirected():
            self.reason = f"{cell.name} has a bus, a bundle, an inout pin or a pin without direction"
        elif gating is not None:
            self.read_clock_gate(cell, gating)
        elif cell.states:
            self.read_flop(cell)
        elif any(cell.pins[pin].get("three_state") for pin in self.outputs):
            self.reason = f"{cell.name} has a three-state output"
        elif all("function" in cell.pins[pin] for pin in self.outputs):
            self.kind = "logic"
            for pin in self.outputs:
                self.functions[pin] = liberty_cells.parse_function(cell.pins[pin]["function"])
                unknown = liberty_cells.variables(self.functions[pin]) - set(self.inputs)
                if unknown:
                    self.kind = None
                    self.reason = f"{cell.name}/{pin} reads {sorted(unknown)}, which are no input pins"
        else:
            self.reason = f"{cell.name} has an output without a function"

    def pin_with(self, cell, attribute):
        found = [pin for pin in self.pins if cell.pins[pin].get(attribute, "").lower() == "true"]
        return found[0] if len(found) == 1 else None

    def read_clock_gate(self, cell, gating):
        self.clock = self.pin_with(cell, "clock_gate_clock_pin")
        self.enable = self.pin_with(cell, "clock_gate_enable_pin")
        self.test = self.pin_with(cell, "clock_gate_test_pin")
        self.gated = self.pin_with(cell, "clock_gate_out_pin")
        if gating != "latch_posedge_precontrol" or None in (self.clock, self.enable, self.test, self.gated):
            self.reason = f"{cell.name} is a clock gate of type {gating} or lacks a clock, enable, test or output pin"
            return
        self.kind = "clock_gate"

    def read_flop(self, cell):
        states = [state for state in cell.states if state["kind"] == "ff"]
        if len(cell.states) != 1 or len(states) != 1:
            self.reason = f"{cell.name} holds state other than one ff group"
            return
        state = states[0]
        self.variables = state["variables"]
        clocked_on = liberty_cells.parse_function(state.get("clocked_on", ""))
        if clocked_on[0] != "var" or clocked_on[1] not in self.inputs:
            self.reason = f"{cell.name} is clocked on '{state.get('clocked_on')}', not on the rising edge of a pin"
            return
        if "clear" in state and "preset" in state:
            self.reason = f"{cell.name} has both a clear and a preset"
            return
        self.clock = clocked_on[1]
        self.next_state = liberty_cells.parse_function(state["next_state"])
        self.clear = liberty_cells.parse_function(state["clear"]) if "clear" in state else None
        self.preset = liberty_cells.parse_function(state["preset"]) if "preset" in state else None
        for pin in self.outputs:
            if "function" not in cell.pins[pin]:
                self.reason = f"{cell.name}/{pin} has no function"
                return
            self.functions[pin] = liberty_cells.parse_function(cell.pins[pin]["function"])
            if not liberty_cells.variables(self.functions[pin]) <= set(self.variables):
                self.reason = f"{cell.name}/{pin} is not a function of {self.variables}"
                return
        for tree in (self.next_state, self.clear, self.preset):
            if tree is not None and not liberty_cells.variables(tree) <= set(self.inputs):
                self.reason = f"{cell.name} has a next state, clear or preset that reads no input pin"
                return
        self.kind = "flop"


class Design:

    def __init__(self, netlist_path, top, cells):
        ports, instances = read_netlist(netlist_path, top)
        self.inputs = ports["input"]
        self.outputs = ports["output"]
        self.masters = {}
        self.instances = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        missing = []
        for master_name, name, pins in instances:
            if master_name == "assign":
                master = "assign"
            else:
                if master_name not in cells:
                    if PHYSICAL_ONLY.match(master_name):
                        continue
                    missing.append(f"{name} ({master_name})")
                    continue
                if master_name not in self.masters:
                    self.masters[master_name] = Master(cells[master_name])
                master = self.masters[master_name]
            self.instances[name] = (master, pins)
            outputs = ["Y"] if master == "assign" else master.outputs
            for pin, net in pins.items():
                if pin in outputs:
                    if net in self.drivers or net in ports["input"]:
                        raise Failure(f"the net {net} has more than one driver, one of them {name}/{pin}")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if missing:
            raise Failure(f"{len(missing)} instances have a master in no Liberty file given, such as {missing[0]}")
        self.clocked = self.clock_nets()

    def clock_nets(self):
        """Nets whose value depends on a clock port, through logic and clock gates' clock pins."""
        clocked = set()
        pending = [clock for clock in CLOCKS if clock in self.inputs]
        while pending:
            net = pending.pop()
            if net in clocked:
                continue
            clocked.add(net)
            for name, pin in self.loads.get(net, []):
                master, pins = self.instances[name]
                if master == "assign":
                    pending.append(pins.get("Y"))
                elif master.kind == "logic":
                    pending.extend(pins[output] for output in master.outputs if output in pins)
                elif master.kind == "clock_gate" and pin == master.clock and master.gated in pins:
                    pending.append(pins[master.gated])
        clocked.discard(None)
        return clocked


def master_of(design, name):
    master, pins = design.instances[name]
    if master != "assign" and master.kind is None:
        raise NotHandled(f"{name}: {master.reason}")
    return master, pins


def fault_site(design, site, value):
    """Return the fault as ('stem', net), ('branch', instance, pin) or ('port', port), with its value."""
    if "/" in site:
        name, pin = site.rsplit("/", 1)
        if name in design.instances:
            master, pins = design.instances[name]
            if master == "assign" or pin not in master.pins:
                raise NotHandled(f"{site} is no logic pin of {name}")
            if pin in master.outputs:
                return ("stem", pins.get(pin)), value
            return ("branch", name, pin), value
    if site in design.inputs:
        return ("stem", site), value
    if site in design.outputs:
        return ("port", site), value
    raise NotHandled(f"{site} is neither a pin of an instance nor a port")


def forward(design, fault):
    """Nets that the fault can change, and the flops and output ports that can see it."""
    changed = set()
    flops = set()
    ports = set()
    pending = []

    def reach(name, pin):
        master, pins = master_of(design, name)
        if master == "assign":
            pending.append(pins.get("Y"))
        elif master.kind == "logic":
            pending.extend(pins.get(output) for output in master.outputs)
        elif master.kind == "clock_gate":
            pending.append(pins.get(master.gated))
        else:
            flops.add(name)

    if fault[0] == "stem":
        pending.append(fault[1])
    elif fault[0] == "branch":
        reach(fault[1], fault[2])
    else:
        ports.add(fault[1])
    while pending:
        net = pending.pop()
        if net is None or net in changed:
            continue
        changed.add(net)
        if net in design.outputs:
            ports.add(net)
        for name, pin in design.loads.get(net, []):
            reach(name, pin)
    return changed, sorted(flops), sorted(ports)


class Writer:
    """One BLIF miter of the fault-free and the faulty one-frame model."""

    def __init__(self, design, fault, value, changed):
        self.design = design
        self.fault = fault
        self.value = value
        self.changed = changed
        self.lines = []
        self.inputs = {}
        self.defined = {}
        self.count = 0

    def temporary(self):
        self.count += 1
        return f"t{self.count}"

    def gate(self, inputs, rows):
        output = self.temporary()
        self.lines.append(".names " + " ".join(inputs + [output]))
        self.lines.extend(rows)
        return output

    def constant(self, value):
        return self.gate([], ["1"] if value else [])

    def free(self, name):
        if name not in self.inputs:
            self.inputs[name] = f"i{len(self.inputs)}"
        return self.inputs[name]

    def expression(self, tree, resolve):
        kind = tree[0]
        if kind == "var":
            return resolve(tree[1])
        if kind == "const":
            return self.constant(tree[1])
        if kind == "not":
            return self.gate([self.expression(tree[1], resolve)], ["0 1"])
        operands = [self.expression(operand, resolve) for operand in tree[1]]
        if kind == "and":
            return self.gate(operands, ["1" * len(operands) + " 1"])
        if kind == "or":
            return self.gate(operands, ["-" * index + "1" + "-" * (len(operands) - index - 1) + " 1"
                                        for index in range(len(operands))])
        result = operands[0]
        for operand in operands[1:]:
            result = self.gate([result, operand], ["10 1", "01 1"])
        return result

    def pin(self, name, pin, copy, faulty):
        """The value at an instance's input pin."""
        if faulty and self.fault == ("branch", name, pin):
            return self.constant(self.value)
        net = self.design.instances[name][1].get(pin)
        if net is None:
            return self.free(f"unconnected {name}/{pin}")
        return self.net(net, copy, faulty)

    def net(self, net, copy, faulty):
        if copy == "high" and net not in self.design.clocked:
            copy = "low"
        faulty = faulty and net in self.changed
        key = (net, copy, faulty)
        if key in self.defined:
            return self.defined[key]
        if faulty and self.fault == ("stem", net):
            result = self.constant(self.value)
        elif net in CLOCKS and net in self.design.inputs:
            result = self.constant(1 if copy == "high" else 0)
        elif net in self.design.inputs:
            result = self.free(f"port {net}")
        elif net not in self.design.drivers:
            result = self.free(f"undriven {net}")
        else:
            result = self.driven(net, copy, faulty)
        self.defined[key] = result
        return result

    def driven(self, net, copy, faulty):
        name, output = self.design.drivers[net]
        master, pins = master_of(self.design, name)
        if master == "assign":
            return self.pin(name, "A", copy, faulty)
        if master.kind == "logic":
            return self.expression(master.functions[output], lambda pin: self.pin(name, pin, copy, faulty))
        # The gate's latch holds the enable from the low phase, so the high copy of the clock
        # reads the enable and the test enable of the low copy.
        if master.kind == "clock_gate":
            clock = self.pin(name, master.clock, copy, faulty)
            enable = self.pin(name, master.enable, "low", faulty)
            test = self.pin(name, master.test, "low", faulty)
            return self.gate([clock, enable, test], ["11- 1", "1-1 1"])
        state = self.free(f"state {name}")
        inverted = self.gate([state], ["0 1"])
        values = {master.variables[0]: state, master.variables[1]: inverted}
        return self.expression(master.functions[output], lambda variable: values[variable])

    def next_state(self, name, faulty):
        master, pins = master_of(self.design, name)
        state = self.free(f"state {name}")
        data = self.expression(master.next_state, lambda pin: self.pin(name, pin, "low", faulty))
        low = self.pin(name, master.clock, "low", faulty)
        high = self.pin(name, master.clock, "high", faulty)
        pulsed = self.gate([low, high], ["01 1"])
        result = self.gate([pulsed, data, state], ["11- 1", "0-1 1"])
        if master.clear is not None:
            clear = self.expression(master.clear, lambda pin: self.pin(name, pin, "low", faulty))
            result = self.gate([clear, result], ["01 1"])
        if master.preset is not None:
            preset = self.expression(master.preset, lambda pin: self.pin(name, pin, "low", faulty))
            result = self.gate([preset, result], ["1- 1", "-1 1"])
        return result

    def miter(self, flops, ports):
        differences = []
        for name in flops:
            differences.append(self.gate([self.next_state(name, False), self.next_state(name, True)], ["10 1", "01 1"]))
        for port in ports:
            good = self.net(port, "low", False)
            bad = self.constant(self.value) if self.fault == ("port", port) else self.net(port, "low", True)
            differences.append(self.gate([good, bad], ["10 1", "01 1"]))
        if differences:
            result = self.gate(differences, ["-" * index + "1" + "-" * (len(differences) - index - 1) + " 1"
                                             for index in range(len(differences))])
        else:
            result = self.constant(0)
        inputs = list(self.inputs.values())
        text = [".model miter", ".inputs " + " ".join(inputs) if inputs else ".inputs", ".outputs miter"]
        text.extend(self.lines)
        text.extend([f".names {result} miter", "1 1", ".end", ""])
        return "\n".join(text)


# Each worker reads the design that the parent built before the fork.
DESIGN = None


def verdict(output, conflicts):
    # a net the engine had to tie to 0, or a line it skipped, would change the model
    trouble = re.search(r"^.*\b(Warning|Error|Skipping|Cannot)\b.*$", output, flags=re.M)
    if trouble:
        return "error", f"the engine reports '{trouble.group(0).strip()[:160]}'"
    found = re.findall(r"^(UNSATISFIABLE|SATISFIABLE|UNDECIDED)\b", output, flags=re.M)
    if found == ["UNSATISFIABLE"]:
        return "proven", ""
    if found == ["SATISFIABLE"]:
        return "refuted", "the engine found an input that tells the two models apart"
    if found == ["UNDECIDED"]:
        return "undecided", f"not decided within {conflicts} conflicts"
    return "error", f"no verdict from the engine: {' '.join(output.split())[-200:]}"


def prove(job):
    """Prove a batch of claims in one run of the engine."""
    batch, claims, folder, conflicts = job
    results = {}
    commands = []
    for index, (site, value) in enumerate(claims):
        try:
            fault, stuck = fault_site(DESIGN, site, int(value))
            changed, flops, ports = forward(DESIGN, fault)
            text = Writer(DESIGN, fault, stuck, changed).miter(flops, ports)
        except NotHandled as error:
            results[index] = (site, value, "not handled", str(error), 0)
            continue
        path = pathlib.Path(folder) / f"batch{batch}_claim{index}.blif"
        path.write_text(text)
        results[index] = (site, value, "error", "the engine stopped before this claim", len(flops) + len(ports))
        commands.append(f"echo claim{index}; read_blif {path}; strash; dsat -C {conflicts}")

    # The engine stops at the first command that fails, so each claim's output is found by its mark.
    if commands:
        run = subprocess.run(["yosys-abc", "-c", "; ".join(commands)], capture_output=True, text=True)
        parts = re.split(r"^claim(\d+) *$", run.stdout + run.stderr, flags=re.M)
        for mark, output in zip(parts[1::2], parts[2::2]):
            site, value, _, _, observed = results[int(mark)]
            results[int(mark)] = (site, value) + verdict(output, conflicts) + (observed,)
        if run.returncode != 0:
            for index, result in results.items():
                if result[2] != "not handled":
                    results[index] = result[:2] + ("error", f"the engine ended with code {run.returncode}", result[4])
    for path in pathlib.Path(folder).glob(f"batch{batch}_claim*.blif"):
        path.unlink()
    return [results[index] for index in range(len(claims))]


def main():
    global DESIGN
    sys.setrecursionlimit(100000)
    parser = argparse.ArgumentParser(description="Prove again every redundancy claim of a fault list.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--top", default="almere_pum")
    parser.add_argument("--faults", required=True, help="the generator's SET_faults.txt")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--write", help="file to write every claim's verdict to")
    parser.add_argument("--conflicts", type=int, default=1000000, help="the engine's conflict limit for one claim")
    arguments = parser.parse_args()

    try:
        # the engine reads a limit of 0 as no limit
        if arguments.conflicts < 1:
            raise Failure("give a conflict limit of at least 1")
        if shutil.which("yosys-abc") is None:
            raise Failure("the engine yosys-abc is not on the path")
        listed, problems, _ = read_faults(arguments.faults)
        if problems:
            for problem in problems[:SHOWN]:
                print(problem)
            raise Failure(f"{len(problems)} lines of {arguments.faults} cannot be read")
        claims = sorted(fault.rsplit(" ", 1) for fault, kind in listed.items() if kind == "redundant")
        if not claims:
            print(f"redundancy proof PASS: 0 of 0 claims proven, as {arguments.faults} claims no redundant fault")
            return 0

        DESIGN = Design(arguments.netlist, arguments.top, liberty_cells.read_libraries(arguments.liberty))
        with tempfile.TemporaryDirectory(prefix="redundancy_") as folder:
            jobs = [(batch, claims[start:start + BATCH], folder, arguments.conflicts)
                    for batch, start in enumerate(range(0, len(claims), BATCH))]
            with multiprocessing.get_context("fork").Pool(max(1, arguments.threads)) as pool:
                results = [result for batch in pool.map(prove, jobs, chunksize=1) for result in batch]

        if arguments.write:
            pathlib.Path(arguments.write).write_text("".join(f"{site} {value} {verdict}\n"
                                                             for site, value, verdict, _, _ in results))
        failed = [result for result in results if result[2] != "proven"]
        unobserved = sum(1 for result in results if result[2] == "proven" and result[4] == 0)
        verdicts = collections.Counter(result[2] for result in results)
        print("verdicts: " + ", ".join(f"{verdict} {count}" for verdict, count in sorted(verdicts.items())))
        if unobserved:
            print(f"note: {unobserved} proven claims reach no flop and no output port, so they are unused faults")
        for site, value, verdict, detail, _ in failed[:SHOWN]:
            print(f"{site} {value}: {verdict}, {detail}")
        if len(failed) > SHOWN:
            print(f"and {len(failed) - SHOWN} more")
        if failed:
            raise Failure(f"{len(failed)} of {len(results)} redundancy claims are not proven")
        print(f"redundancy proof PASS: {len(results)} of {len(results)} claims proven")
    except (Failure, liberty_cells.LibertyError, OSError, ValueError, IndexError) as error:
        print(f"redundancy proof FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
