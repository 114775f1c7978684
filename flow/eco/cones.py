#!/usr/bin/env python3
"""Finds the registers whose next-state function differs between the release's netlist and
the patched RTL's, and writes their new fan-in cones as edits for the routed database."""
import argparse
import collections
import glob
import os
import random
import re
import subprocess
import sys
from pathlib import Path

from netlist import Logic, Netlist, read_liberty_functions, register_name

FLOW_HOME = os.environ["FLOW_HOME"]
LIBERTY = {
    "asap7": [path for path in glob.glob(f"{FLOW_HOME}/platforms/asap7/lib/NLDM/*_SS_nldm_2*.lib*")
              if re.search(r"_(L|R|SL)VT_", path)],
    "sg13g2": [f"{FLOW_HOME}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"],
}
PATTERNS = 4096


def tcl(text):
    if re.search(r"[{}\\\s]", text):
        raise ValueError(f"name {text!r} can't be written as a Tcl word in braces")
    return "{" + text + "}"


def data_pins(logic, name):
    master, pins = logic.netlist.instances[name]
    cell = logic.cells[master]["pins"]
    return {pin: net for pin, net in pins.items()
            if cell[pin][0] == "input" and not re.fullmatch(r"CLK|GCLK|CLK_N", pin)}


def smt_term(logic, net, prefix, lines, seen, leaves):
    """Declares the net's cone in SMT-LIB and returns the term of the net."""
    stack = [net]
    while stack:
        current = stack[-1]
        if (prefix, current) in seen:
            stack.pop()
            continue
        leaf = logic.leaf(current)
        if leaf is not None:
            if leaf[0] == "const":
                seen[(prefix, current)] = "true" if leaf[1] == "1" else "false"
            else:
                symbol = "|" + ":".join(leaf) + "|"
                leaves.add(symbol)
                seen[(prefix, current)] = symbol
            stack.pop()
            continue
        name, pin = logic.driver[current]
        master, pins = logic.netlist.instances[name]
        inputs = {p: n for p, n in pins.items() if logic.cells[master]["pins"][p][0] == "input"}
        missing = [n for n in inputs.values() if (prefix, n) not in seen]
        if missing:
            stack.extend(missing)
            continue
        symbol = f"|{prefix}:{current}|"
        expression = smt_function(logic.cells[master]["pins"][pin][1], {p: seen[(prefix, n)] for p, n in inputs.items()})
        lines.append(f"(define-fun {symbol} () Bool {expression})")
        seen[(prefix, current)] = symbol
        stack.pop()
    return seen[(prefix, net)]


def smt_function(text, inputs):
    tokens = re.findall(r"\s*([A-Za-z_]\w*|[01]|[!'()*&+|^])", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            value = f"(not {primary()})"
        elif token == "(":
            value = expression()
            take()
        elif token in ("0", "1"):
            value = "true" if token == "1" else "false"
        else:
            value = inputs[token]
        while peek() == "'":
            take()
            value = f"(not {value})"
        return value

    def factor():
        value = primary()
        while peek() == "^":
            take()
            value = f"(xor {value} {primary()})"
        return value

    def term():
        value = factor()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value = f"(and {value} {factor()})"
        return value

    def expression():
        value = term()
        while peek() in ("+", "|"):
            take()
            value = f"(or {value} {term()})"
        return value

    return expression()


def prove_equal(old, new, pairs):
    """z3 on each (old net, new net) pair, whose leaves are shared by name: True where the
    functions are equal, False where they differ. Anything else is an error."""
    script = ["(set-option :produce-models false)"]
    for old_net, new_net in pairs:
        lines = []
        seen = {}
        leaves = set()
        old_term = smt_term(old, old_net, "old", lines, seen, leaves)
        new_term = smt_term(new, new_net, "new", lines, seen, leaves)
        script.append("(push 1)")
        script.extend(f"(declare-const {leaf} Bool)" for leaf in sorted(leaves))
        script.extend(lines)
        script.append(f"(assert (not (= {old_term} {new_term})))")
        script.append("(check-sat)")
        script.append("(pop 1)")
    result = subprocess.run(["z3", "-in", "-T:600"], input="\n".join(script) + "\n", capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(answer not in ("sat", "unsat") for answer in answers):
        sys.exit(f"cones: the proof of {len(pairs)} cones gave {answers[:5]}... {result.stderr[:400]}")
    return [answer == "unsat" for answer in answers]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, choices=sorted(LIBERTY))
    parser.add_argument("--released", required=True, help="netlist of the release's synthesis")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL's synthesis")
    parser.add_argument("--final", required=True, help="netlist of the release's final layout")
    parser.add_argument("--edits", required=True, help="Tcl file of the edits")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty_functions(LIBERTY[args.kit])
    old = Logic(Netlist(args.released), cells)
    new = Logic(Netlist(args.patched), cells)
    new.table = old.table
    old_registers = {register_name(name): name for name in old.netlist.instances if old.sequential(name)}
    new_registers = {register_name(name): name for name in new.netlist.instances if new.sequential(name)}
    gone = sorted(set(old_registers) - set(new_registers))
    if gone:
        sys.exit(f"cones: registers of the release are missing from the patched netlist: {gone[:10]}")

    # outputs of the design must keep their drivers' function
    for port in new.netlist.outputs:
        if old.signature(port) != new.signature(port) and not prove_equal(old, new, [(port, port)])[0]:
            sys.exit(f"cones: output port {port} changed its function, which this ECO does not take")

    # compare the data pins of every register: structure first, then random patterns, then a proof
    added = sorted(base for base in new_registers if base not in old_registers)
    candidates = []
    for base, name in sorted(new_registers.items()):
        if base in added:
            continue
        old_pins = data_pins(old, old_registers[base])
        new_pins = data_pins(new, name)
        if set(old_pins) != set(new_pins):
            sys.exit(f"cones: register {base} has other data pins ({sorted(old_pins)} against {sorted(new_pins)})")
        for pin, net in new_pins.items():
            if old.signature(old_pins[pin]) != new.signature(net):
                candidates.append((base, pin, old_pins[pin], net))
    generator = random.Random(1)
    values = collections.defaultdict(lambda: generator.getrandbits(PATTERNS))
    old_cache = {}
    new_cache = {}
    changed = set()
    unsettled = []
    for base, pin, old_net, new_net in candidates:
        old_leaves = {leaf: values[leaf] for _, leaf in old.cone([old_net])[1] if leaf[0] != "const"}
        new_leaves = {leaf: values[leaf] for _, leaf in new.cone([new_net])[1] if leaf[0] != "const"}
        if old.evaluate(old_net, old_leaves, PATTERNS, old_cache) != new.evaluate(new_net, new_leaves, PATTERNS, new_cache):
            changed.add(base)
        else:
            unsettled.append((base, pin, old_net, new_net))
    proven = prove_equal(old, new, [(old_net, new_net) for _, _, old_net, new_net in unsettled])
    for (base, _, _, _), equal in zip(unsettled, proven):
        if not equal:
            changed.add(base)

    # the new cones, which end at registers, ports and constants
    roots = []
    for base in sorted(changed) + added:
        roots.extend(data_pins(new, new_registers[base]).values())
    # A net of the new cones whose key equals that of a net of the release's final netlist,
    # which is the layout's, is taken from the layout at the cell that drives it there.
    final = Logic(Netlist(args.final), cells)
    final.table = old.table
    released = {}
    for net, (name, pin) in final.driver.items():
        if name == "port" or final.leaf(net) is not None:
            continue
        function = cells[final.netlist.instances[name][0]]["pins"][pin][1]
        signature = final.signature(net)
        if signature not in released or re.fullmatch(r"\s*\w+\s*", function) is None:
            released[signature] = (name, pin)
    cone_cells, cone_leaves = new.cone(roots, stop=lambda net: new.signature(net) in released)

    # Each leaf is the same signal in the database: a register's output pin, or for a port the
    # net on the data pin of a register that took exactly that port before, which keeps its
    # input and hold buffers, else the port's own net behind its input buffer.
    port_users = {}
    for base in sorted(changed):
        for pin, net in data_pins(old, old_registers[base]).items():
            leaf = old.leaf(net)
            if leaf is not None and leaf[0] == "port":
                port_users[leaf[1]] = (old_registers[base], pin)
    references = {}
    for net, leaf in cone_leaves:
        if leaf[0] == "register":
            if leaf[1] in old_registers:
                references[net] = f"pin {tcl(old_registers[leaf[1]])} {leaf[2]}"
            else:
                references[net] = f"pin {tcl(new_registers[leaf[1]])} {leaf[2]}"
        elif leaf[0] == "reuse":
            name, pin = released[new.signature(net)]
            references[net] = f"pin {tcl(name)} {pin}"
        elif leaf[0] == "port":
            if leaf[1] in port_users:
                references[net] = f"pin {tcl(port_users[leaf[1]][0])} {port_users[leaf[1]][1]}"
            else:
                references[net] = f"port {tcl(leaf[1])}"
        else:
            references[net] = f"const {leaf[1]}"
    for name in cone_cells:
        for pin, net in new.netlist.instances[name][1].items():
            if net not in references:
                references[net] = f"net {tcl('eco_' + net)}"

    lines = ["# written by flow/eco/cones.py from the release's and the patched RTL's netlists"]
    lines.append("set eco_cells {")
    for name in sorted(cone_cells):
        master, pins = new.netlist.instances[name]
        connections = " ".join(f"{pin} {{{references[net]}}}" for pin, net in sorted(pins.items()))
        lines.append(f"  {{{tcl('eco_' + name)} {master} {{{connections}}}}}")
    lines.append("}")
    lines.append("set eco_registers {")
    for base in added:
        name = new_registers[base]
        master, pins = new.netlist.instances[name]
        connections = " ".join(f"{pin} {{{references.get(net, 'net ' + tcl('eco_' + net))}}}"
                               for pin, net in sorted(pins.items()) if pin in data_pins(new, name))
        outputs = " ".join(f"{pin} {{net {tcl('eco_' + net)}}}" for pin, net in sorted(pins.items())
                           if cells[master]["pins"][pin][0] == "output")
        lines.append(f"  {{{tcl(name)} {master} {{{connections} {outputs}}}}}")
    lines.append("}")
    lines.append("set eco_changed {")
    for base in sorted(changed):
        name = old_registers[base]
        new_pins = data_pins(new, new_registers[base])
        old_pins = data_pins(old, name)
        for pin, net in sorted(new_pins.items()):
            if old.signature(old_pins[pin]) != new.signature(net):
                lines.append(f"  {{{tcl(name)} {pin} {{{references[net]}}}}}")
    lines.append("}")
    Path(args.edits).write_text("\n".join(lines) + "\n")

    def group(name):
        return re.sub(r"\[\d+\]", "[]", register_name(name))

    by_master = collections.Counter(new.netlist.instances[name][0] for name in cone_cells)
    report = [f"registers compared {len(new_registers) - len(added)}",
              f"registers with other structure {len({c[0] for c in candidates})}",
              f"registers changed {len(changed)}",
              f"registers added {len(added)}",
              f"cone cells {len(cone_cells)}",
              f"cone leaves {len(cone_leaves)}",
              f"cone leaves taken from the layout's logic {sum(leaf[0] == 'reuse' for _, leaf in cone_leaves)}"]
    report += [f"changed {count} {name}" for name, count in sorted(collections.Counter(map(group, changed)).items())]
    report += [f"added {count} {name}" for name, count in sorted(collections.Counter(map(group, added)).items())]
    report += [f"cell {count} {master}" for master, count in sorted(by_master.items())]
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[:6]))


if __name__ == "__main__":
    main()
