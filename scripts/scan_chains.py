#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# cells that a chain, a clock or the scan enable may pass, by master name
KITS = {
    "asap7": {
        "buffer": (r"^(BUFx|HB\dx)", "A", "Y"),
        "inverter": (r"^(INVx|CKINVDCx)", "A", "Y"),
        "clock_gate": (r"^ICGx", "CLK", "GCLK"),
        "falling_edge": r"^SDFL",
    },
    "sg13g2": {
        "buffer": (r"^sg13g2_(buf|dlygate)", "A", "X"),
        "inverter": (r"^sg13g2_inv_", "A", "Y"),
        "clock_gate": (r"^sg13g2_s?lgcp", "CLK", "GCLK"),
        "falling_edge": None,
    },
}

# flop outputs and whether they invert
FLOP_OUTPUTS = {"Q": 0, "QN": 1, "Q_N": 1}

# whether a scan flop's state (the first variable of its Liberty ff group) is the inverse of
# the bit at its scan input
CAPTURE_INVERTS = {
    r"^SDFHx\d+_ASAP7_75t_(L|R|SL)$": 1,
    r"^sg13g2_sdfrbpq?_\d+$": 0,
}

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


class Failure(Exception):
    pass


def read_settings(path, settings):
    # a speed grade's settings include those of its build, relative to its own folder
    for line in path.read_text().splitlines():
        included = re.match(r"^\s*include\s+\$\(dir \$\(DESIGN_CONFIG\)\)(\S+)\s*$", line)
        if included:
            read_settings((path.parent / included.group(1)).resolve(), settings)
        elif re.match(r"^\s*-?include\b", line):
            raise Failure(f"{path}: cannot follow {line.strip()!r}")
        match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*:?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)


def flow_settings(path):
    settings = {}
    read_settings(pathlib.Path(path), settings)
    for name in ("SCAN_FLOP_MAP", "SCAN_DATA_PIN", "SCAN_ENABLE_PIN"):
        if name not in settings:
            raise Failure(f"{path} sets no {name}")
    return settings


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, word, number, mark = match.groups()
        if escaped is not None:
            yield escaped
        elif word is not None:
            yield word
        elif number is not None:
            yield number
        else:
            yield mark


def read_netlist(path, top):
    """Return the ports of the top by direction and its instances as (master, name, {pin: net})."""
    items = list(tokens(pathlib.Path(path).read_text()))
    ports = {"input": set(), "output": set()}
    instances = []
    index = 0
    in_top = False

    def net_name(position):
        name = items[position]
        if position + 3 < len(items) and items[position + 1] == "[" and items[position + 3] == "]":
            return f"{name}[{items[position + 2]}]", position + 4
        return name, position + 1

    while index < len(items):
        word = items[index]
        if word == "module":
            in_top = items[index + 1] == top
            index = items.index(";", index) + 1
            continue
        if word == "endmodule":
            in_top = False
            index += 1
            continue
        end = items.index(";", index)
        if not in_top:
            index = end + 1
            continue
        if word in ("input", "output", "inout", "wire"):
            statement = items[index + 1:end]
            low = high = None
            if statement[0] == "[":
                high, low = int(statement[1]), int(statement[3])
                statement = statement[5:]
            for name in statement:
                if name == ",":
                    continue
                if word in ports:
                    if low is None:
                        ports[word].add(name)
                    else:
                        for bit in range(min(low, high), max(low, high) + 1):
                            ports[word].add(f"{name}[{bit}]")
            index = end + 1
            continue

        # an assign of one net to another acts as a buffer
        if word == "assign":
            target, position = net_name(index + 1)
            if items[position] != "=":
                raise Failure(f"{path}: unparsed assign to {target}")
            source, position = net_name(position + 1)
            if position != end:
                raise Failure(f"{path}: the assign to {target} is more than one net")
            instances.append(("assign", f"assign {target}", {"A": source, "Y": target}))
            index = end + 1
            continue

        # instance with named connections
        master, name = items[index], items[index + 1]
        if items[index + 2] != "(":
            raise Failure(f"{path}: unparsed statement at {master} {name}")
        pins = {}
        position = index + 3
        while items[position] != ")":
            if items[position] == ",":
                position += 1
                continue
            if items[position] != "." or items[position + 2] != "(":
                raise Failure(f"{path}: unparsed connection of {name} near '{' '.join(items[position:position + 6])}'")
            pin = items[position + 1]
            position += 3
            if items[position] == ")":
                position += 1
                continue
            if items[position] == "{":
                raise Failure(f"{path}: a concatenation on {name}.{pin} is not read by this script")
            net, position = net_name(position)
            if items[position] != ")":
                raise Failure(f"{path}: unparsed net on {name}.{pin}")
            pins[pin] = net
            position += 1
        instances.append((master, name, pins))
        index = end + 1

    if not instances:
        raise Failure(f"{path}: no module {top} with instances")
    return ports, instances


class Netlist:

    def __init__(self, kit, settings, ports, instances):
        self.kit = KITS[kit]
        self.data_pin = settings["SCAN_DATA_PIN"]
        self.enable_pin = settings["SCAN_ENABLE_PIN"]
        scan_prefixes = [pair.split(":")[1] for pair in settings["SCAN_FLOP_MAP"].split()]
        self.ports = ports
        self.masters = {}
        self.pins = {}
        self.loads = {}
        self.drivers = {}
        self.scan_flops = []
        for master, name, pins in instances:
            self.masters[name] = master
            self.pins[name] = pins
            if any(master.startswith(prefix) for prefix in scan_prefixes):
                self.scan_flops.append(name)
            outputs = self.outputs(name)
            for pin, net in pins.items():
                if pin in outputs:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def role(self, name):
        if self.masters[name] == "assign":
            return "buffer", "A", "Y"
        for role in ("buffer", "inverter", "clock_gate"):
            pattern, source, sink = self.kit[role]
            if re.match(pattern, self.masters[name]):
                return role, source, sink
        return None, None, None

    def outputs(self, name):
        role, source, sink = self.role(name)
        if role:
            return {sink}
        if name in self.scan_flops:
            return set(FLOP_OUTPUTS) & set(self.pins[name])
        return set()

    def source_port(self, net, allow_gates):
        """Follow a net back through buffers (and clock gates) to an input port; return the port and the inversions."""
        inversions = 0
        seen = set()
        while net not in self.ports["input"]:
            if net in seen or net not in self.drivers:
                return None, inversions
            seen.add(net)
            driver, _ = self.drivers[net]
            role, source, _ = self.role(driver)
            if role is None or (role == "clock_gate" and not allow_gates):
                return None, inversions
            inversions += role == "inverter"
            net = self.pins[driver].get(source)
        return net, inversions

    def next_stops(self, net):
        """Scan inputs and output ports reached from a net through buffers and inverters, with their inversions."""
        stops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.ports["output"] and net.startswith("scan_out["):
                stops.append(("port", net, inversions))
            for load, pin in self.loads.get(net, []):
                if load in self.scan_flops and pin == self.data_pin:
                    stops.append(("flop", load, inversions))
                    continue
                role, source, sink = self.role(load)
                if role in ("buffer", "inverter") and pin == source and sink in self.pins[load]:
                    pending.append((self.pins[load][sink], inversions + (role == "inverter")))
        return stops

    def flop_output(self, flop):
        connected = [(pin, self.pins[flop][pin]) for pin in FLOP_OUTPUTS if pin in self.pins[flop]]
        stops = []
        for pin, net in connected:
            for stop in self.next_stops(net):
                stops.append((stop[0], stop[1], stop[2] + FLOP_OUTPUTS[pin]))
        return stops


def capture_inversion(master):
    for pattern, inverts in CAPTURE_INVERTS.items():
        if re.match(pattern, master):
            return inverts
    raise Failure(f"the scan flop master {master} has no known capture polarity")


def trace(netlist, clocks):
    problems = []
    chains = []
    on_chain = {}
    for chain, clock in enumerate(clocks):
        port = f"scan_in[{chain}]"
        if port not in netlist.ports["input"]:
            raise Failure(f"the netlist has no port {port}")
        flops = []
        parities = []
        inversions = 0
        stops = netlist.next_stops(port)
        ended = None
        while True:
            if not stops:
                if flops:
                    problems.append(f"chain {chain}: {flops[-1]} leads to no scan input and no scan output")
                else:
                    problems.append(f"chain {chain}: {port} reaches no scan flop, so the netlist is not stitched")
                break
            if len(stops) > 1:
                names = ", ".join(stop[1] for stop in stops[:4])
                problems.append(f"chain {chain}: {flops[-1] if flops else port} forks to {names}")
                break
            kind, name, step = stops[0]
            inversions += step
            if kind == "port":
                ended = name
                break
            if name in on_chain:
                problems.append(f"chain {chain}: {name} is reached again, first from chain {on_chain[name]}")
                break
            on_chain[name] = chain
            flops.append(name)
            parities.append(inversions % 2)
            stops = netlist.flop_output(name)

        if ended is not None and ended != f"scan_out[{chain}]":
            problems.append(f"chain {chain}: ends at {ended}, not at scan_out[{chain}]")

        # clock and scan enable of each flop
        for flop in flops:
            falling_edge = netlist.kit["falling_edge"]
            if falling_edge and re.match(falling_edge, netlist.masters[flop]):
                problems.append(f"chain {chain}: {flop} is a falling-edge flop, which this check does not model")
            source, clock_inversions = netlist.source_port(netlist.pins[flop].get("CLK"), allow_gates=True)
            if source != clock or clock_inversions:
                problems.append(f"chain {chain}: {flop} is clocked from {source or 'no port'}, not from {clock}")
            source, enable_inversions = netlist.source_port(netlist.pins[flop].get(netlist.enable_pin), allow_gates=False)
            if source != "scan_en" or enable_inversions % 2:
                problems.append(f"chain {chain}: the scan enable of {flop} does not come from scan_en")
        chains.append({"chain": chain, "clock": clock, "length": len(flops), "invert": inversions % 2,
                       "first": flops[0] if flops else "", "last": flops[-1] if flops else "",
                       "cells": list(zip(flops, parities))})

    # every scan flop on exactly one chain
    if not netlist.scan_flops:
        problems.append("the netlist has no scan flops, so it is not stitched")
    loose = [flop for flop in netlist.scan_flops if flop not in on_chain]
    if loose:
        own = [flop for flop in loose if netlist.pins[flop].get(netlist.data_pin) in
               {netlist.pins[flop].get(pin) for pin in FLOP_OUTPUTS}]
        problems.append(f"{len(loose)} scan flops are on no chain, such as {', '.join(loose[:3])}")
        if own:
            problems.append(f"{len(own)} scan flops shift their own output, so the netlist is not stitched")
    return chains, problems


def stitched_lengths(path):
    lengths = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"^scan chain (\d+): (\d+) flops$", line.strip())
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    if not lengths:
        raise Failure(f"{path} has no line 'scan chain N: M flops' of the stitching step")
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist.")
    parser.add_argument("--kit", required=True, choices=sorted(KITS))
    parser.add_argument("--config", required=True, help="the flow settings of the kit, for the scan pins")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="almere_pum")
    parser.add_argument("--clocks", required=True, help="the clock port of each chain, chain 0 first")
    parser.add_argument("--stitch-log", help="log of the stitching step, or 'none'")
    parser.add_argument("--plusargs", required=True, help="file to write the chain lengths and inversions to")
    parser.add_argument("--cells", help="file to write each scan cell's position and load and unload parities to")
    arguments = parser.parse_args()

    try:
        settings = flow_settings(arguments.config)
        ports, instances = read_netlist(arguments.netlist, arguments.top)
        netlist = Netlist(arguments.kit, settings, ports, instances)
        chains, problems = trace(netlist, arguments.clocks.split())

        for chain in chains:
            print(f"chain {chain['chain']}: {chain['length']} flops on {chain['clock']}, "
                  f"{'inverted' if chain['invert'] else 'true'} at the output, from {chain['first']} to {chain['last']}")
        print(f"{sum(chain['length'] for chain in chains)} of {len(netlist.scan_flops)} scan flops on the chains")

        # lengths that the stitching step reported
        if arguments.stitch_log is None:
            raise Failure("give --stitch-log, or --stitch-log none to leave the comparison out")
        if arguments.stitch_log == "none":
            print("chain lengths not compared with a stitching log")
        else:
            expected = stitched_lengths(arguments.stitch_log)
            for chain in chains:
                if expected.get(chain["chain"]) != chain["length"]:
                    problems.append(f"chain {chain['chain']}: {chain['length']} flops traced, "
                                    f"{expected.get(chain['chain'], 'none')} stitched by the flow")

        if problems:
            for problem in problems[:40]:
                print(problem)
            if len(problems) > 40:
                print(f"and {len(problems) - 40} more")
            raise Failure(f"{len(problems)} faults in the scan chains of {arguments.netlist}")

        lines = [f"+chain{chain['chain']}_length={chain['length']} +chain{chain['chain']}_invert={chain['invert']}"
                 for chain in chains]
        pathlib.Path(arguments.plusargs).write_text("\n".join(lines) + "\n")

        # A state s in a cell of load parity p came from s ^ p at scan_in and leaves at
        # scan_out as s ^ p ^ invert, since every link and capture on the chain is linear.
        if arguments.cells:
            cells = []
            for chain in chains:
                for position, (name, scan_input) in enumerate(chain["cells"]):
                    load = scan_input ^ capture_inversion(netlist.masters[name])
                    cells.append(f"{chain['chain']} {position} {name} {load} {load ^ chain['invert']}")
            pathlib.Path(arguments.cells).write_text("\n".join(cells) + "\n")
    except (Failure, OSError, ValueError, IndexError) as error:
        print(f"scan chains FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
