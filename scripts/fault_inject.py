#!/usr/bin/env python3
import argparse
import pathlib
import random
import re
import sys

import stil_vectors

# scan flop masters: the pin driven in the parallel load, the pin that shows the state, and
# whether the state is the inverse of the scan input
SCAN_MASTERS = {
    r"^SDFHx\d+_ASAP7_75t_(L|R|SL)$": ("SI", "QN", 1),
    r"^sg13g2_sdfrbpq?_\d+$": ("SCD", "Q", 0),
}
MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\b([^;]*);", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


class Failure(Exception):
    pass


def model_pins(paths):
    """Pin directions of every cell model, by module name, with the threshold-voltage suffix removed."""
    pins = {}
    for path in paths:
        for match in MODULE.finditer(pathlib.Path(path).read_text()):
            directions = {}
            for kind, names in DECLARATION.findall(match.group(3)):
                for name in names.split(","):
                    name = name.strip()
                    if name:
                        directions[name] = kind
            pins[match.group(1)] = directions
    return pins


def cell_pins(master, models):
    if master in models:
        return models[master]
    for suffix in ("_ASAP7_75t_L", "_ASAP7_75t_SL"):
        if master.endswith(suffix):
            return models.get(master[:-len(suffix)] + "_ASAP7_75t_R")
    return None


def scan_master(master):
    for pattern, pins in SCAN_MASTERS.items():
        if re.match(pattern, master):
            return pins
    return None


class Netlist:

    def __init__(self, path, models):
        self.text = pathlib.Path(path).read_text()
        module = re.search(r"^\s*module\s+almere_pum\s*\(", self.text, re.M)
        if not module:
            raise Failure(f"{path} has no module almere_pum")
        self.header_end = self.text.index("(", module.start()) + 1
        body_start = self.text.index(";", module.end()) + 1
        body_end = self.text.index("endmodule", body_start)
        if re.search(r"^\s*assign\b", self.text[body_start:body_end], re.M):
            raise Failure(f"{path} holds assign statements, which this script does not follow")
        self.instances = {}
        self.ports = {}
        for kind, names in DECLARATION.findall(self.text[body_start:body_end]):
            width = re.match(r"\s*\[(\d+):(\d+)\]\s*(.*)", names)
            if width:
                high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
            for name in names.split(","):
                name = name.strip()
                if not name:
                    continue
                if width:
                    for bit in range(min(low, high), max(low, high) + 1):
                        self.ports[f"{name}[{bit}]"] = kind
                else:
                    self.ports[name] = kind
        for match in INSTANCE.finditer(self.text, body_start, body_end):
            master = match.group(1)
            if master in KEYWORDS:
                continue
            name = match.group(2).strip()
            if name.startswith("\\"):
                name = name[1:]
            connections = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
            directions = cell_pins(master, models)
            if directions is None:
                raise Failure(f"no cell model of {master} ({name})")
            self.instances[name] = {"master": master, "span": (match.start(3), match.end(3)),
                                    "pins": connections, "directions": directions}
        if not self.instances:
            raise Failure(f"{path}: no instances read")


def escape(name):
    """An instance name as a hierarchical reference takes it."""
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def net_text(net):
    """A net as a connection gives it, written so that an expression can follow."""
    return f"{net} " if net.startswith("\\") else net


def inject(netlist, faults, cells):
    """Return the netlist text with an injection point for every drawn fault, in draw order, and
    a load multiplexer on the scan input pin of every scan cell."""
    by_site = {}
    for index, (site, value) in enumerate(faults):
        by_site.setdefault(site, []).append((index, value))

    def mux(sources, original):
        expression = original
        for index, value in reversed(sources):
            expression = f"(fault_select == {index}) ? 1'b{value} : {expression}"
        return expression

    # port faults first: every connection of the port net moves to a new net
    names = {site: f"fault_net_{number}" for number, site in enumerate(sorted(by_site))}
    port_nets = {}
    assigns = []
    for site, sources in sorted(by_site.items()):
        if site not in netlist.ports:
            continue
        port_nets[site] = names[site]
        if netlist.ports[site] == "input":
            assigns.append(f" assign {names[site]} = {mux(sources, site)};")
        else:
            assigns.append(f" assign {site} = {mux(sources, names[site])};")
    edits = {}
    if port_nets:
        for name, cell in netlist.instances.items():
            for pin, net in cell["pins"].items():
                if net in port_nets:
                    edits.setdefault(name, {})[pin] = port_nets[net]

    # cell pins: an input pin alone takes the multiplexer, an output pin drives a new net
    # and its net takes the multiplexer
    for site, sources in sorted(by_site.items()):
        if site in netlist.ports:
            continue
        if "/" not in site:
            raise Failure(f"fault site {site} is no port and no INSTANCE/PIN")
        instance, pin = site.rsplit("/", 1)
        cell = netlist.instances.get(instance)
        if cell is None:
            raise Failure(f"fault site {site}: no instance {instance} in the netlist")
        direction = cell["directions"].get(pin)
        if direction not in ("input", "output"):
            raise Failure(f"fault site {site}: {cell['master']} has no logic pin {pin}")
        original = cell["pins"].get(pin)
        original = port_nets.get(original, original)
        edits.setdefault(instance, {})[pin] = names[site]
        if direction == "input":
            source = net_text(original) if original else "1'bz"
            assigns.append(f" assign {names[site]} = {mux(sources, source)};")
        elif original:
            assigns.append(f" assign {net_text(original)}= {mux(sources, names[site])};")

    # The parallel load drives each scan input pin through its own multiplexer. A force on the
    # pin would act on the whole net in the simulator, and its release took about 0.5 s for
    # every load of the 6,559 cells.
    loads = []
    for index, cell in enumerate(cells):
        instance, pin = cell[2], cell[5][0]
        original = edits.get(instance, {}).get(pin) or netlist.instances[instance]["pins"].get(pin)
        original = port_nets.get(original, original)
        name = f"scan_load_net_{index}"
        edits.setdefault(instance, {})[pin] = name
        loads.append(name)
        source = net_text(original) if original else "1'bz"
        assigns.append(f" assign {name} = scan_load ? scan_load_value[{index}] : {source};")

    text = netlist.text
    pieces = []
    last = 0
    for name, changes in sorted(edits.items(), key=lambda item: netlist.instances[item[0]]["span"][0]):
        start, end = netlist.instances[name]["span"]
        connections = text[start:end]
        for pin, net in changes.items():
            pattern = re.compile(r"\.{}\s*\(([^()]*)\)".format(pin))
            if pattern.search(connections):
                connections = pattern.sub(f".{pin}({net})", connections, count=1)
            else:
                connections = connections.rstrip() + f",\n    .{pin}({net})"
        pieces.append(text[last:start])
        pieces.append(connections)
        last = end
    pieces.append(text[last:])
    text = "".join(pieces)

    # the selector port and the new nets ahead of the instances, the multiplexers at the end
    declarations = [" input signed [31:0] fault_select;", " input scan_load;",
                    f" input [{len(cells) - 1}:0] scan_load_value;"]
    declarations += [f" wire {name};" for name in list(names.values()) + loads]
    body = text.index(";", netlist.header_end) + 1
    text = text[:netlist.header_end] + "fault_select,\n    scan_load,\n    scan_load_value,\n    " \
        + text[netlist.header_end:body] + "\n" \
        + "\n".join(declarations) + text[body:]
    end = text.rindex("endmodule")
    return text[:end] + "\n".join(assigns) + "\n" + text[end:]


def read_faults(path):
    lines = pathlib.Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("# generated by"):
        raise Failure(f"{path} does not start with its generator line")
    detected = []
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) != 4 or words[1] not in ("0", "1"):
            raise Failure(f"{path}:{number}: unparsed fault line {line!r}")
        if words[2] == "detected":
            if not words[3].isdigit():
                raise Failure(f"{path}:{number}: a detected fault without a pattern number")
            detected.append(line)
    return sorted(detected)


def pattern_records(stil_path, period, embedded):
    """Loads, captures and unloads of every numbered pattern, as the STIL's vectors give them."""
    stil = stil_vectors.Stil(stil_path)
    blocks = []
    captures = []
    events = []
    scan_in = [stil_vectors.INPUT_INDEX[f"scan_in[{chain}]"] for chain in range(stil_vectors.CHAINS)]
    scan_out = [stil_vectors.OUTPUT_INDEX[f"scan_out[{chain}]"] for chain in range(stil_vectors.CHAINS)]

    def sink(kind, shift_index, state, position):
        if kind == "shift":
            if shift_index == 0:
                blocks.append([])
                events.append(("block", len(blocks) - 1))
            blocks[-1].append(("".join(state.inputs[index] for index in scan_in),
                               "".join(state.outputs[index] for index in scan_out)))
        elif kind == "capture":
            pulsed = [name for name in stil_vectors.CLOCKS if state.inputs[stil_vectors.INPUT_INDEX[name]] == "P"]
            if not pulsed:
                # the capture's second cycle, which pulses no clock, must keep every other input
                if not captures or captures[-1][0] != runner.captures - 1:
                    raise Failure(f"pattern {runner.captures - 1} has a cycle without a pulse before its capture")
                held = [signal for signal, now, then in zip(stil_vectors.INPUTS, state.inputs, captures[-1][1])
                        if now != then and signal not in stil_vectors.CLOCKS]
                if held:
                    raise Failure(f"pattern {runner.captures - 1} changes {held[0]} after its capture pulse")
                return
            if captures and captures[-1][0] == runner.captures - 1:
                raise Failure(f"pattern {runner.captures - 1} has more than one capture cycle")
            captures.append((runner.captures - 1, "".join(state.inputs), "".join(state.outputs)))
            events.append(("capture", len(captures) - 1))
        else:
            raise Failure(f"a vector outside load_unload and capture at {stil.lexer.where(position)}")

    runner = stil_vectors.Runner(stil, period, embedded, sink)
    runner.run()
    records = {}
    for place, (kind, index) in enumerate(events):
        if kind != "capture":
            continue
        if place == 0 or events[place - 1][0] != "block" or place + 1 >= len(events) \
                or events[place + 1][0] != "block":
            raise Failure(f"pattern {index} is not between a load and an unload")
        records[captures[index][0]] = {"load": blocks[events[place - 1][1]], "inputs": captures[index][1],
                                       "outputs": captures[index][2], "unload": blocks[events[place + 1][1]]}
    return stil, records


def main():
    parser = argparse.ArgumentParser(description="Write a netlist with injection points for a draw of detected faults.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="the kit's cell models, for pin directions")
    parser.add_argument("--stil", required=True)
    parser.add_argument("--faults", required=True, help="SET_faults.txt of the same set")
    parser.add_argument("--set", required=True, choices=["full", "embedded"])
    parser.add_argument("--period-ns", required=True, type=float)
    parser.add_argument("--draw", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--search", type=int, help="instead of the draw's own patterns, try drawn fault N "
                        "under the first patterns of the set other than its own")
    parser.add_argument("--search-patterns", type=int, default=40)
    parser.add_argument("--out", required=True, help="folder for the netlist, the pattern data and the bench include")
    arguments = parser.parse_args()

    try:
        out = pathlib.Path(arguments.out)
        out.mkdir(parents=True, exist_ok=True)
        detected = read_faults(arguments.faults)
        drawn = random.Random(arguments.seed).sample(detected, min(arguments.draw, len(detected)))
        faults = [(line.split()[0], line.split()[1]) for line in drawn]
        named = [int(line.split()[3]) for line in drawn]

        models = model_pins(arguments.models)
        netlist = Netlist(arguments.netlist, models)
        stil, records = pattern_records(arguments.stil, arguments.period_ns, arguments.set == "embedded")

        # scan cells in the order of the STIL's chains, with their parities from its ScanCells
        cells = []
        for chain in range(stil_vectors.CHAINS):
            name = f"chain{chain}"
            if name not in stil.chains:
                raise Failure(f"the STIL has no ScanChain {name}")
            for position, (instance, load, unload) in enumerate(stil_vectors.stil_parities(stil.chains[name])):
                cell = netlist.instances.get(instance)
                if cell is None:
                    raise Failure(f"scan cell {instance} of {name} is no instance of the netlist")
                pins = scan_master(cell["master"])
                if pins is None:
                    raise Failure(f"scan cell {instance} is a {cell['master']}, no known scan flop")
                cells.append((chain, position, instance, load, unload, pins))
        flops = {name for name, cell in netlist.instances.items() if scan_master(cell["master"])}
        if flops != {cell[2] for cell in cells}:
            raise Failure(f"{len(flops ^ {cell[2] for cell in cells})} scan flops are on the STIL's chains or in "
                          "the netlist but not both")

        if arguments.search is not None:
            if arguments.search >= len(faults):
                raise Failure(f"no drawn fault {arguments.search}")
            own = named[arguments.search]
            others = [number for number in sorted(records) if number != own][:arguments.search_patterns]
            jobs = [(arguments.search, number) for number in others]
        else:
            jobs = list(enumerate(named))
        for index, number in jobs:
            if number not in records:
                raise Failure(f"fault {' '.join(faults[index])} names pattern {number}, which the STIL does not hold")

        pathlib.Path(out / "injected.v").write_text(inject(netlist, faults, cells))

        # pattern data: scan-input values of the parallel load, capture inputs, expected
        # outputs and expected states after the capture
        lines = [f"cells {len(cells)}"]
        used = sorted({number for _, number in jobs})
        lengths = {}
        for cell in cells:
            lengths[cell[0]] = lengths.get(cell[0], 0) + 1
        for number in used:
            record = records[number]
            length = len(record["load"])
            if len(record["unload"]) != length:
                raise Failure(f"pattern {number}: load of {length} cycles, unload of {len(record['unload'])}")
            load = []
            expected = []
            for chain, position, instance, load_parity, unload_parity, pins in cells:
                character = record["load"][length - 1 - position][0][chain]
                if character == "X":
                    load.append("X")
                else:
                    load.append(str(int(character) ^ load_parity ^ pins[2]))
                strobe = record["unload"][lengths[chain] - 1 - position][1][chain]
                expected.append("X" if strobe == "X" else str(int(strobe == "H") ^ unload_parity))
            clocks = "".join(str(int(record["inputs"][stil_vectors.INPUT_INDEX[name]] == "P"))
                             for name in stil_vectors.CLOCKS)
            inputs = record["inputs"].replace("P", "0")
            lines.append(f"pattern {number} {clocks} {inputs} {record['outputs']} {''.join(load)} {''.join(expected)}")
        for index, number in jobs:
            lines.append(f"job {index} {number} {faults[index][0]} {faults[index][1]}")
        pathlib.Path(out / "inject.dat").write_text("\n".join(lines) + "\n")

        # observed pins of the bench
        pathlib.Path(out / "inject_cells.svh").write_text(f"localparam int CELLS = {len(cells)};\n")
        include = [f"assign observed[{index}] = dut.{escape(cell[2])}.{cell[5][1]};"
                   for index, cell in enumerate(cells)]
        pathlib.Path(out / "inject_points.svh").write_text("\n".join(include) + "\n")
        observed = [f"{cell[2]}/{cell[5][1]}" for cell in cells]
        if arguments.set == "full":
            observed += stil_vectors.OUTPUTS
        pathlib.Path(out / "observed.txt").write_text("\n".join(observed) + "\n")
        print(f"{len(detected)} detected faults, {len(faults)} drawn with seed {arguments.seed}, "
              f"{len(jobs)} jobs on {len(used)} patterns, {len(cells)} scan cells")
        return 0
    except (Failure, stil_vectors.Failure, OSError, ValueError) as error:
        print(f"fault inject FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
