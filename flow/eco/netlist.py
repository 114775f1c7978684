import gzip
import re
from pathlib import Path

IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
STATEMENT_INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(" + IDENTIFIER + r")\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(" + IDENTIFIER + r"|1'[bh][01])?\s*\)")
KEYWORDS = {"module", "endmodule", "wire", "input", "output", "inout", "assign", "reg", "supply0", "supply1"}


def register_name(name):
    """A register's name without the cell kind that synthesis appends, which changes with
    the way its reset or enable was mapped."""
    return name.split("$")[0]


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return name


class Netlist:
    """A flat gate-level netlist, as synthesis or the router writes it."""

    def __init__(self, path):
        self.instances = {}
        self.inputs = []
        self.outputs = []
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", Path(path).read_text(), flags=re.S)
        body = text[text.index(");", text.index("module")) + 2:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output"):
                self._port(statement + ";")
                continue
            if keyword == "assign":
                raise ValueError(f"{path}: an assign statement, which this reader does not take: {statement[:80]!r}")
            if keyword in KEYWORDS:
                continue
            match = STATEMENT_INSTANCE.match(statement)
            if not match:
                raise ValueError(f"{path}: unparsed statement {statement[:120]!r}")
            master, name, connections = match.groups()
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                if net:
                    pins[pin] = unescape(net)
            if len(re.findall(r"(?:^|[\s,(])\.\w+\s*\(", connections)) != len(CONNECTION.findall(connections)):
                raise ValueError(f"{path}: unparsed connections of {name.strip()}")
            self.instances[unescape(name)] = (master, pins)
        if not self.instances:
            raise ValueError(f"{path}: no instance")

    def _port(self, text):
        match = re.match(r"(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+);", text)
        if not match:
            raise ValueError(f"unparsed port {text!r}")
        direction, _, high, low, name = match.groups()
        bits = [name] if high is None else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
        (self.inputs if direction == "input" else self.outputs).extend(bits)


def read_liberty_functions(paths):
    """Output pins and their Boolean functions of every cell; sequential cells give none."""
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                brace = re.compile(r"[{}]").search(text, position)
                depth += 1 if brace.group() == "{" else -1
                position = brace.end()
            body = text[start:position]
            sequential = re.search(r"\n\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", body) is not None
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                pin_depth = 1
                pin_position = pin_start
                while pin_depth:
                    brace = re.compile(r"[{}]").search(body, pin_position)
                    pin_depth += 1 if brace.group() == "{" else -1
                    pin_position = brace.end()
                pin_body = body[pin_start:pin_position]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


class Logic:
    """A netlist with the functions of its cells: drivers, structural signatures and
    bit-parallel evaluation of combinational cones, whose leaves are input ports,
    register outputs and constants."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        for port in netlist.inputs:
            self.driver[port] = ("port", port)
        for name, (master, pins) in netlist.instances.items():
            if master not in cells:
                raise ValueError(f"no Liberty cell {master} for {name}")
            for pin, net in pins.items():
                direction, _ = cells[master]["pins"].get(pin, (None, None))
                if direction == "output":
                    if net in self.driver:
                        raise ValueError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
        self.table = {}
        self.inverse = {}
        self.signatures = {}

    def sequential(self, name):
        return self.cells[self.netlist.instances[name][0]]["sequential"]

    def leaf(self, net):
        """The leaf that a net is, or None for the output of a combinational cell."""
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            return ("const", net[-1])
        source = self.driver.get(net)
        if source is None:
            raise ValueError(f"net {net} has no driver")
        if source[0] == "port":
            return source
        name, pin = source
        master = self.netlist.instances[name][0]
        if self.cells[master]["sequential"]:
            return ("register", register_name(name), pin)
        function = self.cells[master]["pins"][pin][1]
        if function in ("0", "1"):
            return ("const", function)
        return None

    def signature(self, net):
        if net in self.signatures:
            return self.signatures[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.signatures[current] = self.table.setdefault(leaf, len(self.table))
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.netlist.instances[name]
            inputs = [(p, n) for p, n in sorted(pins.items()) if self.cells[master]["pins"][p][0] == "input"]
            missing = [n for _, n in inputs if n not in self.signatures]
            if missing:
                stack.extend(missing)
                continue
            # Keys go by function, not by cell, so that sizes and threshold voltages match. A
            # buffer takes its input's key and an inverter of an inverter its input's input.
            function = self.cells[master]["pins"][pin][1]
            if re.fullmatch(r"\s*\w+\s*", function):
                self.signatures[current] = self.signatures[dict(inputs)[function.strip()]]
                stack.pop()
                continue
            key = (function, tuple((p, self.signatures[n]) for p, n in inputs))
            inverted = re.fullmatch(r"\s*!\s*\(?\s*(\w+)\s*\)?\s*", function)
            if inverted:
                below = self.inverse.get(self.signatures[dict(inputs)[inverted.group(1)]])
                if below is not None:
                    self.signatures[current] = below
                    stack.pop()
                    continue
            signature = self.table.setdefault(key, len(self.table))
            if inverted:
                self.inverse.setdefault(signature, self.signatures[dict(inputs)[inverted.group(1)]])
            self.signatures[current] = signature
            stack.pop()
        return self.signatures[net]

    def cone(self, nets, stop=None):
        """Combinational cells in the fan-in of the nets, and the leaves where it ends; a net
        for which stop(net) is true ends it too, as a leaf ("reuse", net)."""
        cells = set()
        leaves = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            leaf = self.leaf(net)
            if leaf is None and stop is not None and stop(net):
                leaf = ("reuse", net)
            if leaf is not None:
                leaves.add((net, leaf))
                continue
            name, _ = self.driver[net]
            cells.add(name)
            master, pins = self.netlist.instances[name]
            for pin, input_net in pins.items():
                if self.cells[master]["pins"][pin][0] == "input":
                    stack.append(input_net)
        return cells, leaves

    def evaluate(self, net, values, width, cache):
        """Value of a net as a bit vector over width patterns; values gives each leaf's."""
        stack = [net]
        mask = (1 << width) - 1
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf[0] == "const":
                    cache[current] = mask if leaf[1] == "1" else 0
                else:
                    cache[current] = values[leaf]
                stack.pop()
                continue
            name, pin = self.driver[current]
            master, pins = self.netlist.instances[name]
            missing = [n for p, n in pins.items() if self.cells[master]["pins"][p][0] == "input" and n not in cache]
            if missing:
                stack.extend(missing)
                continue
            function = self.cells[master]["pins"][pin][1]
            inputs = {p: cache[n] for p, n in pins.items() if self.cells[master]["pins"][p][0] == "input"}
            cache[current] = evaluate_function(function, inputs, mask)
            stack.pop()
        return cache[net]


TOKEN = re.compile(r"\s*([A-Za-z_][\w]*|[01]|[!'()*&+|^])")


def evaluate_function(text, inputs, mask):
    tokens = TOKEN.findall(text)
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
            value = mask & ~primary()
        elif token == "(":
            value = expression()
            if take() != ")":
                raise ValueError(f"unbalanced {text!r}")
        elif token in ("0", "1"):
            value = mask if token == "1" else 0
        else:
            value = inputs[token]
        while peek() == "'":
            take()
            value = mask & ~value
        return value

    def factor():
        value = primary()
        while peek() == "^":
            take()
            value ^= primary()
        return value

    def term():
        value = factor()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                value &= factor()
            elif token is not None and token not in ("+", "|", ")"):
                value &= factor()
            else:
                return value

    def expression():
        value = term()
        while peek() in ("+", "|"):
            take()
            value |= term()
        return value

    result = expression()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text!r}")
    return result
