#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# ports of almere_pum in the order of the vector file, which the pattern benches repeat
INPUT_PORTS = [("clk", 1), ("pclk", 1), ("rst_n", 1), ("presetn", 1), ("scan_en", 1), ("test_mode", 1),
               ("scan_in", 9), ("tower_in_valid", 1), ("tower_in_data", 288), ("tower_in_first", 1),
               ("tower_in_last", 1), ("apb_psel", 1), ("apb_penable", 1), ("apb_pwrite", 1), ("apb_paddr", 12),
               ("apb_pwdata", 32)]
OUTPUT_PORTS = [("scan_out", 9), ("tower_out_valid", 1), ("tower_out_data", 288), ("tower_out_first", 1),
                ("tower_out_last", 1), ("tower_out_density", 12), ("apb_prdata", 32), ("apb_pready", 1),
                ("apb_pslverr", 1)]
CLOCKS = {"clk": 0.5, "pclk": 0.75}
STROBE = 0.4
TEST_PINS = {"clk", "pclk", "rst_n", "presetn", "scan_en", "test_mode"}
CHAINS = 9
PROCEDURES = ("load_unload", "capture_clk", "capture_pclk")


def bits(ports):
    return [name if width == 1 else f"{name}[{bit}]" for name, width in ports for bit in range(width)]


INPUTS = bits(INPUT_PORTS)
OUTPUTS = bits(OUTPUT_PORTS)
INPUT_INDEX = {name: index for index, name in enumerate(INPUTS)}
OUTPUT_INDEX = {name: index for index, name in enumerate(OUTPUTS)}


def functional(name):
    return name.split("[")[0] not in TEST_PINS | {"scan_in", "scan_out"}


class Failure(Exception):
    pass


# lexer of the STIL subset
WORD = re.compile(r"[A-Za-z_][\w]*")
NUMBER = re.compile(r"[+-]?\d+(\.\d+)?([eE][+-]?\d+)?")


class Lexer:

    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.position = 0

    def where(self, position=None):
        position = self.position if position is None else position
        line = self.text.count("\n", 0, position) + 1
        return f"{self.path}:{line}"

    def fail(self, message, position=None):
        raise Failure(f"{self.where(position)}: {message}")

    def skip_space(self):
        text = self.text
        while True:
            while self.position < len(text) and text[self.position].isspace():
                self.position += 1
            if text.startswith("//", self.position):
                end = text.find("\n", self.position)
                self.position = len(text) if end < 0 else end
            elif text.startswith("/*", self.position):
                end = text.find("*/", self.position)
                if end < 0:
                    self.fail("unterminated comment")
                self.position = end + 2
            else:
                return

    def peek(self):
        saved = self.position
        token = self.next()
        self.position = saved
        return token

    def next(self):
        """Return (kind, value) of the next token: word, number, string, time, annotation, mark or end."""
        self.skip_space()
        text = self.text
        start = self.position
        if start >= len(text):
            return ("end", None)
        character = text[start]
        if character == '"':
            end = text.find('"', start + 1)
            if end < 0:
                self.fail("unterminated string")
            self.position = end + 1
            return ("string", text[start + 1:end])
        if character == "'":
            end = text.find("'", start + 1)
            if end < 0:
                self.fail("unterminated expression")
            self.position = end + 1
            return ("time", text[start + 1:end])
        if text.startswith("{*", start):
            end = text.find("*}", start)
            if end < 0:
                self.fail("unterminated annotation")
            self.position = end + 2
            return ("annotation", text[start + 2:end].strip())
        match = WORD.match(text, start)
        if match:
            self.position = match.end()
            return ("word", match.group(0))
        match = NUMBER.match(text, start)
        if match:
            self.position = match.end()
            return ("number", match.group(0))
        if character in "{};=!":
            self.position += 1
            return ("mark", character)
        self.fail(f"cannot read {text[start:start + 20]!r}")

    def expect(self, kind, value=None):
        token = self.next()
        if token[0] != kind or (value is not None and token[1] != value):
            self.fail(f"expected {value or kind}, read {token[1]!r}")
        return token[1]

    def name(self):
        token = self.next()
        if token[0] not in ("word", "string"):
            self.fail(f"expected a name, read {token[1]!r}")
        return token[1]

    def characters(self):
        """Waveform characters of a waveform definition, up to its opening brace."""
        self.skip_space()
        end = self.text.find("{", self.position)
        characters = self.text[self.position:end].strip() if end > 0 else ""
        if not re.fullmatch(r"[A-Za-z0-9]+", characters):
            self.fail(f"unreadable waveform characters {characters[:20]!r}")
        self.position = end + 1
        return characters

    def data(self):
        """Raw text of an assignment's data, up to its semicolon, without white space."""
        end = self.text.find(";", self.position)
        if end < 0:
            self.fail("assignment without a semicolon")
        raw = self.text[self.position:end]
        self.position = end + 1
        if "//" in raw or "/*" in raw:
            self.fail("a comment inside vector data is not read by this script")
        return raw


def expand_data(raw, lexer):
    """Expand the repeats (\\rN followed by the characters to repeat) of vector data; other escapes fail."""
    out = []
    for match in re.finditer(r"\\r(\d+)\s+([^\s\\]+)|\\(\S*)|([^\s\\]+)", raw):
        if match.group(1):
            out.append(match.group(2) * int(match.group(1)))
        elif match.group(3) is not None:
            lexer.fail(f"vector data escape \\{match.group(3)[:4]} is not read by this script")
        else:
            out.append(match.group(4))
    return "".join(out)


def parse_time(text, lexer):
    match = re.fullmatch(r"\s*([0-9]+(?:\.[0-9]+)?)\s*(ps|ns|us)?\s*", text)
    if not match:
        lexer.fail(f"time expression '{text}' is not read by this script")
    scale = {"ps": 1e-3, "ns": 1.0, "us": 1e3, None: 1e9}[match.group(2)]
    return float(match.group(1)) * scale


class Stil:

    def __init__(self, path):
        self.path = path
        text = pathlib.Path(path).read_text()
        self.lexer = Lexer(text, path)
        self.signals = {}
        self.groups = {}
        self.chains = {}
        self.tables = {}
        self.procedures = {}
        self.macros = {}
        self.patterns = {}
        self.bursts = {}
        self.execs = []
        self.timings = []
        self.parse()

    # top-level blocks
    def parse(self):
        lexer = self.lexer
        if lexer.next() != ("word", "STIL"):
            lexer.fail("the file does not start with STIL")
        version = lexer.next()
        if version != ("number", "1.0"):
            lexer.fail(f"STIL version {version[1]} is not read by this script")
        lexer.expect("mark", ";")
        blocks = {"Header": self.header, "Signals": self.signal_block, "SignalGroups": self.group_block,
                  "ScanStructures": self.scan_block, "Timing": self.timing_block,
                  "PatternBurst": self.burst_block, "PatternExec": self.exec_block,
                  "Procedures": self.procedure_block, "MacroDefs": self.macro_block, "Pattern": self.pattern_block}
        while True:
            kind, value = lexer.next()
            if kind == "end":
                break
            if kind == "word" and value == "Ann":
                lexer.expect("annotation")
                continue
            if kind != "word" or value not in blocks:
                lexer.fail(f"top-level statement {value!r} is not read by this script")
            blocks[value]()

    def optional_name(self):
        if self.lexer.peek()[0] in ("word", "string"):
            return self.lexer.name()
        return None

    def header(self):
        lexer = self.lexer
        lexer.expect("mark", "{")
        while True:
            kind, value = lexer.next()
            if (kind, value) == ("mark", "}"):
                return
            if value in ("Title", "Date", "Source"):
                lexer.expect("string")
                lexer.expect("mark", ";")
            elif value == "Ann":
                lexer.expect("annotation")
            elif value == "History":
                lexer.expect("mark", "{")
                while lexer.peek() != ("mark", "}"):
                    if lexer.next() != ("word", "Ann"):
                        lexer.fail("History holds only annotations here")
                    lexer.expect("annotation")
                lexer.next()
            else:
                lexer.fail(f"Header statement {value!r} is not read by this script")

    def signal_block(self):
        lexer = self.lexer
        lexer.expect("mark", "{")
        while lexer.peek() != ("mark", "}"):
            name = lexer.name()
            if name in self.signals:
                lexer.fail(f"signal {name} is defined twice")
            direction = lexer.expect("word")
            if direction not in ("In", "Out"):
                lexer.fail(f"signal type {direction} of {name} is not read by this script")
            attributes = set()
            token = lexer.next()
            if token == ("mark", "{"):
                while lexer.peek() != ("mark", "}"):
                    attribute = lexer.expect("word")
                    if attribute not in ("ScanIn", "ScanOut"):
                        lexer.fail(f"signal attribute {attribute} of {name} is not read by this script")
                    if lexer.peek()[0] == "number":
                        lexer.next()
                    lexer.expect("mark", ";")
                    attributes.add(attribute)
                lexer.next()
            elif token != ("mark", ";"):
                lexer.fail(f"unexpected {token[1]!r} after signal {name}")
            expected = "In" if name in INPUT_INDEX else "Out" if name in OUTPUT_INDEX else None
            if expected is None:
                lexer.fail(f"signal {name} is no port bit of almere_pum")
            if direction != expected:
                lexer.fail(f"signal {name} is {direction}, the port is {expected}")
            self.signals[name] = direction
        lexer.next()
        missing = [name for name in INPUTS + OUTPUTS if name not in self.signals]
        if missing:
            lexer.fail(f"{len(missing)} port bits are no signal, such as {', '.join(missing[:3])}")

    def group_block(self):
        lexer = self.lexer
        if self.optional_name() is not None:
            lexer.fail("a named SignalGroups block is not read by this script")
        lexer.expect("mark", "{")
        while lexer.peek() != ("mark", "}"):
            name = lexer.name()
            lexer.expect("mark", "=")
            expression = lexer.expect("time")
            members = []
            for part in expression.split("+"):
                part = part.strip()
                match = re.fullmatch(r'"([^"]+)"|([A-Za-z_]\w*)', part)
                if not match:
                    lexer.fail(f"group expression part {part!r} of {name} is not read by this script")
                member = match.group(1) or match.group(2)
                if member in self.groups:
                    members.extend(self.groups[member])
                elif member in self.signals:
                    members.append(member)
                else:
                    lexer.fail(f"group {name} names {member}, which is no signal or group")
            if len(set(members)) != len(members):
                lexer.fail(f"group {name} holds a signal twice")
            if name in self.groups or name in self.signals:
                lexer.fail(f"group {name} is defined twice or names a signal")
            self.groups[name] = members
            token = lexer.next()
            if token == ("mark", "{"):
                while lexer.peek() != ("mark", "}"):
                    attribute = lexer.expect("word")
                    if attribute not in ("ScanIn", "ScanOut"):
                        lexer.fail(f"group attribute {attribute} of {name} is not read by this script")
                    lexer.expect("mark", ";")
                lexer.next()
            elif token != ("mark", ";"):
                lexer.fail(f"unexpected {token[1]!r} after group {name}")
        lexer.next()

    def scan_block(self):
        lexer = self.lexer
        if self.optional_name() is not None:
            lexer.fail("a named ScanStructures block is not read by this script")
        lexer.expect("mark", "{")
        while lexer.peek() != ("mark", "}"):
            if lexer.expect("word") != "ScanChain":
                lexer.fail("ScanStructures holds only ScanChain here")
            name = lexer.name()
            chain = {"cells": [], "inversion": None}
            lexer.expect("mark", "{")
            given = set()
            while lexer.peek() != ("mark", "}"):
                statement = lexer.expect("word")
                if statement in given:
                    lexer.fail(f"ScanChain {name} gives {statement} twice")
                given.add(statement)
                if statement == "ScanLength":
                    chain["length"] = int(lexer.expect("number"))
                elif statement in ("ScanIn", "ScanOut", "ScanMasterClock"):
                    chain[statement] = lexer.name()
                    if chain[statement] not in self.signals:
                        lexer.fail(f"{statement} of {name} names no signal")
                elif statement == "ScanInversion":
                    chain["inversion"] = int(lexer.expect("number"))
                elif statement == "ScanCells":
                    invert = 0
                    while True:
                        token = lexer.next()
                        if token == ("mark", ";"):
                            break
                        if token == ("mark", "!"):
                            invert ^= 1
                            continue
                        if token[0] not in ("string", "word"):
                            lexer.fail(f"unexpected {token[1]!r} in the ScanCells of {name}")
                        chain["cells"].append((token[1], invert))
                        invert = 0
                    chain["tail"] = invert
                    continue
                else:
                    lexer.fail(f"ScanChain statement {statement} is not read by this script")
                lexer.expect("mark", ";")
            lexer.next()
            for statement in ("length", "ScanIn", "ScanOut", "ScanMasterClock"):
                if statement not in chain:
                    lexer.fail(f"ScanChain {name} gives no {statement}")
            if chain["length"] != len(chain["cells"]):
                lexer.fail(f"ScanChain {name}: ScanLength {chain['length']} with {len(chain['cells'])} ScanCells")
            self.chains[name] = chain
        lexer.next()

    def timing_block(self):
        lexer = self.lexer
        self.timings.append(self.optional_name())
        lexer.expect("mark", "{")
        while lexer.peek() != ("mark", "}"):
            if lexer.expect("word") != "WaveformTable":
                lexer.fail("Timing holds only WaveformTable here")
            name = lexer.name()
            table = {"period": None, "waveforms": {}}
            lexer.expect("mark", "{")
            while lexer.peek() != ("mark", "}"):
                statement = lexer.expect("word")
                if statement == "Period":
                    table["period"] = parse_time(lexer.expect("time"), lexer)
                    lexer.expect("mark", ";")
                elif statement == "Waveforms":
                    self.waveforms(table)
                else:
                    lexer.fail(f"WaveformTable statement {statement} is not read by this script")
            lexer.next()
            if table["period"] is None:
                lexer.fail(f"WaveformTable {name} has no Period")
            self.tables[name] = table
        lexer.next()

    def waveforms(self, table):
        lexer = self.lexer
        lexer.expect("mark", "{")
        while lexer.peek() != ("mark", "}"):
            reference = lexer.name()
            members = self.expand(reference)
            lexer.expect("mark", "{")
            while lexer.peek() != ("mark", "}"):
                characters = lexer.characters()
                events = []
                while lexer.peek() != ("mark", "}"):
                    time = parse_time(lexer.expect("time"), lexer)
                    words = "".join(lexer.data().split())
                    if not re.fullmatch(r"[A-Za-z](/[A-Za-z])*", words):
                        lexer.fail(f"unreadable waveform events {words!r} of {reference}")
                    events.append((time, words.split("/")))
                lexer.next()
                self.add_waveforms(table, reference, members, characters, events)
            lexer.next()
        lexer.next()

    def add_waveforms(self, table, reference, members, characters, events):
        lexer = self.lexer
        for index, character in enumerate(characters):
            timed = []
            for time, choices in events:
                if len(choices) == 1:
                    timed.append((time, choices[0]))
                elif len(choices) == len(characters):
                    timed.append((time, choices[index]))
                else:
                    lexer.fail(f"waveform of {reference} gives {len(choices)} events for {len(characters)} characters")
            for event in timed:
                if len(event[1]) != 1 or event[1] not in "DUNZPLHXT":
                    lexer.fail(f"waveform event {event[1]} of {reference} is not read by this script")
            for member in members:
                key = (member, character)
                if key in table["waveforms"]:
                    lexer.fail(f"waveform character {character} of {member} is defined twice")
                table["waveforms"][key] = timed

    def expand(self, reference):
        if reference in self.groups:
            return self.groups[reference]
        if reference in self.signals:
            return [reference]
        self.lexer.fail(f"{reference} is no signal or group")

    def burst_block(self):
        lexer = self.lexer
        name = lexer.name()
        lexer.expect("mark", "{")
        if lexer.expect("word") != "PatList":
            lexer.fail("PatternBurst holds only PatList here")
        lexer.expect("mark", "{")
        patterns = []
        while lexer.peek() != ("mark", "}"):
            patterns.append(lexer.name())
            lexer.expect("mark", ";")
        lexer.next()
        lexer.expect("mark", "}")
        self.bursts[name] = patterns

    def exec_block(self):
        lexer = self.lexer
        if self.optional_name() is not None:
            lexer.fail("a named PatternExec is not read by this script")
        lexer.expect("mark", "{")
        bursts = []
        while lexer.peek() != ("mark", "}"):
            statement = lexer.expect("word")
            if statement == "PatternBurst":
                bursts.append(lexer.name())
            elif statement == "Timing":
                name = self.optional_name()
                if name not in self.timings:
                    lexer.fail(f"PatternExec names Timing {name}, which the file does not define")
            else:
                lexer.fail(f"PatternExec statement {statement} is not read by this script")
            lexer.expect("mark", ";")
        lexer.next()
        self.execs.append(bursts)

    def procedure_block(self):
        self.definitions(self.procedures, "procedure")

    def macro_block(self):
        self.definitions(self.macros, "macro")

    def definitions(self, store, kind):
        lexer = self.lexer
        if self.optional_name() is not None:
            lexer.fail(f"a named {kind} block is not read by this script")
        lexer.expect("mark", "{")
        while lexer.peek() != ("mark", "}"):
            name = lexer.name()
            if name in store:
                lexer.fail(f"{kind} {name} is defined twice")
            store[name] = self.statements(in_procedure=True)
        lexer.next()

    def pattern_block(self):
        name = self.lexer.name()
        if name in self.patterns:
            self.lexer.fail(f"pattern {name} is defined twice")
        self.patterns[name] = self.statements(in_procedure=False)

    def statements(self, in_procedure, shift=False):
        """Read a brace-enclosed list of pattern statements."""
        lexer = self.lexer
        lexer.expect("mark", "{")
        body = []
        while True:
            position = lexer.position
            kind, value = lexer.next()
            if (kind, value) == ("mark", "}"):
                return body
            if kind != "word":
                lexer.fail(f"unexpected {value!r} in a pattern body")
            if value == "Ann":
                body.append(("Ann", lexer.expect("annotation"), position))
            elif value == "W":
                body.append(("W", lexer.name(), position))
                lexer.expect("mark", ";")
            elif value in ("V", "C"):
                body.append((value, self.assignments(), position))
            elif value in ("Call", "Macro") and not in_procedure:
                target = lexer.name()
                if lexer.peek() == ("mark", ";"):
                    lexer.next()
                    body.append((value, (target, []), position))
                else:
                    body.append((value, (target, self.assignments()), position))
            elif value == "Shift" and in_procedure and not shift:
                body.append(("Shift", self.statements(in_procedure, shift=True), position))
            else:
                lexer.fail(f"pattern statement {value} is not read by this script here")

    def assignments(self):
        lexer = self.lexer
        lexer.expect("mark", "{")
        result = []
        while lexer.peek() != ("mark", "}"):
            position = lexer.position
            reference = lexer.name()
            lexer.expect("mark", "=")
            result.append((reference, lexer.data(), position))
        lexer.next()
        return result


class State:
    """Waveform characters of the ports and what they drive and expect in the current table."""

    def __init__(self, runner):
        self.runner = runner
        self.characters = {}
        self.inputs = ["X"] * len(INPUTS)
        self.outputs = ["X"] * len(OUTPUTS)
        self.assigned = set()
        self.changed_inputs = set(range(len(INPUTS)))
        self.changed_outputs = set(range(len(OUTPUTS)))

    def set(self, signal, character, position):
        self.characters[signal] = character
        if character is None:
            action, value = "expect", "X"
        else:
            action, value = self.runner.meaning(signal, character, position)
        if signal in INPUT_INDEX:
            index = INPUT_INDEX[signal]
            self.assigned.add(signal)
            if action == "pulse":
                value = "P"
            if self.runner.embedded and functional(signal):
                if value != "X":
                    self.runner.overridden += 1
                value = "X"
            if self.inputs[index] != value:
                self.inputs[index] = value
                self.changed_inputs.add(index)
        elif signal in OUTPUT_INDEX:
            index = OUTPUT_INDEX[signal]
            if self.runner.embedded and functional(signal) and value != "X":
                self.runner.fail(f"the embedded set strobes {signal}, a functional output", position)
            if self.outputs[index] != value:
                self.outputs[index] = value
                self.changed_outputs.add(index)
        else:
            raise Failure(f"signal {signal} is no port of almere_pum")

    def take(self, other):
        self.inputs = list(other.inputs)
        self.outputs = list(other.outputs)
        self.changed_inputs = set(range(len(INPUTS)))
        self.changed_outputs = set(range(len(OUTPUTS)))
        self.characters = dict(other.characters)
        self.assigned = set(other.assigned)

    def retable(self, position):
        for signal, character in list(self.characters.items()):
            self.set(signal, character, position)


class Runner:
    """Walk the pattern statements and hand one record a tester cycle to the sink."""

    def __init__(self, stil, period_ns, embedded, sink):
        self.stil = stil
        self.period = period_ns
        self.embedded = embedded
        self.sink = sink
        self.table = None
        self.cycle = 0
        self.captures = 0
        self.announced = None
        self.overridden = 0
        self.unassigned = set()
        self.meanings = {}

    def fail(self, message, position):
        self.stil.lexer.fail(message, position)

    def meaning(self, signal, character, position):
        """Return what a waveform character does on a signal in the current table."""
        key = (self.table, signal, character)
        if key in self.meanings:
            return self.meanings[key]
        if self.table is None:
            self.fail("an assignment before any W statement", position)
        if signal not in self.stil.signals:
            self.fail(f"{signal} is no signal", position)
        table = self.stil.tables[self.table]
        events = table["waveforms"].get((signal, character))
        if events is None:
            self.fail(f"waveform character {character} of {signal} is not in table {self.table}", position)
        period = table["period"]
        times = [time for time, _ in events]
        if times != sorted(times) or any(time < 0 or time >= period for time in times):
            self.fail(f"waveform {character} of {signal} has events outside the period or out of order", position)
        letters = "".join(event for _, event in events)
        result = None
        if self.stil.signals[signal] == "In":
            # a drive event that repeats the level before it changes nothing
            changes = [(time, event) for number, (time, event) in enumerate(events)
                       if number == 0 or event != events[number - 1][1]]
            letters = "".join(event for _, event in changes)
            times = [time for time, _ in changes]
            if times[0] == 0 and letters in ("D", "U", "N"):
                result = ("drive", {"D": "0", "U": "1", "N": "X"}[letters])
            elif signal in CLOCKS and letters == "DU" and abs(times[1] - CLOCKS[signal] * period) < 1e-9 \
                    and times[0] == 0:
                result = ("pulse", "0")
        else:
            strobes = [(time, event) for time, event in events if event in "LHT"]
            others = [event for _, event in events if event not in "LHT"]
            if not strobes and set(others) <= {"X"}:
                result = ("expect", "X")
            elif len(strobes) == 1 and strobes[0][1] in "LH" and set(others) <= {"X"} \
                    and abs(strobes[0][0] - STROBE * period) < 1e-9:
                result = ("expect", strobes[0][1])
        if result is None:
            self.fail(f"waveform {character} of {signal} ({letters} at {times} ns) is not one of the test's own "
                      "waveforms", position)
        self.meanings[key] = result
        return result

    def check_table(self, name, state, position):
        if name not in self.stil.tables:
            self.fail(f"no WaveformTable {name}", position)
        if abs(self.stil.tables[name]["period"] - self.period) > 1e-9:
            self.fail(f"WaveformTable {name} has period {self.stil.tables[name]['period']} ns, "
                      f"not the shift period {self.period} ns", position)
        if name != self.table:
            self.table = name
            state.retable(position)

    def assign(self, state, assignments, parameters, shift_index):
        for reference, raw, place in assignments:
            members = self.stil.expand(reference)
            data = expand_data(raw, self.stil.lexer)
            if len(data) != len(members):
                self.fail(f"{reference} takes {len(members)} characters, given {len(data)}", place)
            for member, character in zip(members, data):
                if character == "#":
                    # an output without data in a call is not compared
                    if parameters is not None and member not in parameters and member in OUTPUT_INDEX:
                        state.set(member, None, place)
                        continue
                    if parameters is None or member not in parameters:
                        self.fail(f"no parameter data for {member}", place)
                    values = parameters[member]
                    if shift_index is None:
                        if len(values) != 1:
                            self.fail(f"parameter of {member} has {len(values)} characters outside a Shift", place)
                        character = values[0]
                    else:
                        character = values[shift_index]
                elif character == "%":
                    self.fail("% substitution is not read by this script", place)
                state.set(member, character, place)

    def emit(self, state, position, kind, shift_index):
        if len(state.assigned) != len(INPUTS):
            self.unassigned |= set(INPUTS) - state.assigned
        self.sink(kind, shift_index, state, position)
        state.changed_inputs.clear()
        state.changed_outputs.clear()
        self.cycle += 1

    def body(self, statements, state, parameters, kind):
        for statement, argument, position in statements:
            if statement == "Ann":
                match = re.fullmatch(r"pattern (\d+)", argument)
                if match:
                    self.announced = int(match.group(1))
            elif statement == "W":
                self.check_table(argument, state, position)
            elif statement == "C":
                self.assign(state, argument, parameters, None)
            elif statement == "V":
                self.assign(state, argument, parameters, None)
                self.emit(state, position, kind, None)
            elif statement == "Shift":
                self.shift(argument, state, parameters, position)
            elif statement in ("Call", "Macro"):
                self.call(statement, argument, state, position)

    def shift(self, statements, state, parameters, position):
        vectors = [item for item in statements if item[0] == "V"]
        if len(vectors) != 1 or len(statements) != 1:
            self.fail("a Shift of other than one vector is not read by this script", position)
        used = [member for reference, raw, _ in vectors[0][1] for member, character
                in zip(self.stil.expand(reference), expand_data(raw, self.stil.lexer)) if character == "#"]
        lengths = {len(parameters[member]) for member in used if member in parameters}
        if len(lengths) != 1 or 0 in lengths:
            self.fail(f"the shift data of a call are of lengths {sorted(lengths)}, not one length", position)
        for index in range(lengths.pop()):
            self.assign(state, vectors[0][1], parameters, index)
            self.emit(state, position, "shift", index)

    def call(self, statement, argument, state, position):
        target, assignments = argument
        store = self.stil.procedures if statement == "Call" else self.stil.macros
        if target not in store:
            self.fail(f"{statement} of undefined {target}", position)
        if statement == "Call" and target not in PROCEDURES:
            self.fail(f"procedure {target} is none of {', '.join(PROCEDURES)}", position)
        parameters = {}
        for reference, raw, place in assignments:
            members = self.stil.expand(reference)
            data = expand_data(raw, self.stil.lexer)
            if len(members) == 1:
                parameters[members[0]] = data
            elif len(data) == len(members):
                for member, character in zip(members, data):
                    parameters[member] = character
            else:
                self.fail(f"parameter {reference} of {len(members)} signals with {len(data)} characters", place)
        kind = "procedure"
        if target in ("capture_clk", "capture_pclk"):
            kind = "capture"
            if self.announced != self.captures:
                self.fail(f"capture {self.captures} is announced as pattern {self.announced}", position)
            self.captures += 1
        if statement == "Macro":
            self.body(store[target], state, parameters, kind)
            return

        # A procedure does not take the caller's signal states (IEEE 1450, procedures), so
        # it starts from no assignment and the caller goes on from its last vector.
        saved_table = self.table
        inner = State(self)
        self.body(store[target], inner, parameters, kind)
        self.table = saved_table
        state.take(inner)

    def run(self):
        if len(self.stil.execs) != 1 or len(self.stil.execs[0]) != 1:
            raise Failure("the file must have one PatternExec of one PatternBurst")
        burst = self.stil.execs[0][0]
        if burst not in self.stil.bursts:
            raise Failure(f"PatternExec names no PatternBurst {burst}")
        for pattern in self.stil.bursts[burst]:
            if pattern not in self.stil.patterns:
                raise Failure(f"PatternBurst {burst} names no Pattern {pattern}")
            self.body(self.stil.patterns[pattern], State(self), None, "pattern")


def read_cells(path):
    chains = {}
    for line in pathlib.Path(path).read_text().splitlines():
        chain, position, name, load, unload = line.split()
        chains.setdefault(int(chain), []).append((name, int(load), int(unload)))
    return chains


def stil_parities(chain):
    """Load and unload parities that the ScanCells inversions of a chain imply."""
    parities = []
    load = 0
    for name, invert in chain["cells"]:
        load ^= invert
        parities.append((name, load))
    total = chain["inversion"]
    if total is None:
        total = load ^ chain.get("tail", 0)
    return [(name, load, load ^ total) for name, load in parities]


def compare_chains(stil, cells):
    problems = []
    for index in range(CHAINS):
        name = f"chain{index}"
        chain = stil.chains.get(name)
        if chain is None:
            problems.append(f"the file has no ScanChain {name}")
            continue
        if (chain["ScanIn"], chain["ScanOut"]) != (f"scan_in[{index}]", f"scan_out[{index}]"):
            problems.append(f"{name} runs from {chain['ScanIn']} to {chain['ScanOut']}")
        clock = "pclk" if index == CHAINS - 1 else "clk"
        if chain["ScanMasterClock"] != clock:
            problems.append(f"{name} has master clock {chain['ScanMasterClock']}, not {clock}")
        ours = cells.get(index, [])
        theirs = stil_parities(chain)
        if len(ours) != len(theirs):
            problems.append(f"{name}: {len(theirs)} ScanCells, {len(ours)} cells traced in the netlist")
        for position, (mine, given) in enumerate(zip(ours, theirs)):
            if mine != given:
                problems.append(f"{name} position {position}: netlist {mine[0]} load {mine[1]} unload {mine[2]}, "
                                f"STIL {given[0]} load {given[1]} unload {given[2]}")
                break
    extra = sorted(set(stil.chains) - {f"chain{index}" for index in range(CHAINS)})
    if extra:
        problems.append(f"the file has other scan chains: {', '.join(extra)}")
    return problems


def read_masked(path):
    masked = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split(None, 3)
        if len(words) < 4 or not words[3].strip():
            raise Failure(f"{path}:{number}: a masked bit without a cause: {line!r}")
        pattern, place, position, cause = words
        if not pattern.isdigit():
            raise Failure(f"{path}:{number}: unparsed pattern number in {line!r}")
        key = (int(pattern), place, position)
        if key in masked:
            raise Failure(f"{path}:{number}: the masked bit {' '.join(key[1:])} of pattern {pattern} is listed twice")
        masked[key] = cause.strip()
    return masked


def main():
    parser = argparse.ArgumentParser(description="Turn a STIL pattern file into the vector file of the pattern bench.")
    parser.add_argument("--stil", required=True)
    parser.add_argument("--set", required=True, choices=["full", "embedded"])
    parser.add_argument("--cells", required=True, help="cell file of the scan check's trace (scan_chains.py --cells)")
    parser.add_argument("--masked", required=True, help="masked-bit file of the same set")
    parser.add_argument("--period-ns", required=True, type=float, help="the shift period")
    parser.add_argument("--vectors", required=True, help="vector file to write")
    parser.add_argument("--cell-names", required=True, help="file of chain positions and cell names for the bench")
    arguments = parser.parse_args()

    try:
        stil = Stil(arguments.stil)
        cells = read_cells(arguments.cells)
        problems = compare_chains(stil, cells)
        for problem in problems[:20]:
            print(problem)
        if problems:
            raise Failure(f"{len(problems)} differences between the ScanCells and the netlist's chains")
        lengths = [len(cells[index]) for index in range(CHAINS)]
        longest = max(lengths)

        masked = read_masked(arguments.masked)
        used_masks = set()
        uncaused = []
        counts = {"unload masked": 0, "strobe masked": 0, "padding": 0, "compared": 0}
        lines = []
        context = {"unload": None, "inputs": ["?"] * len(INPUTS), "outputs": ["?"] * len(OUTPUTS)}
        scan_outputs = [OUTPUT_INDEX[f"scan_out[{chain}]"] for chain in range(CHAINS)]

        def check_mask(key, alternates):
            found = next((candidate for candidate in alternates if candidate in masked), None)
            if found is None:
                uncaused.append(f"pattern {key[0]} {key[1]} position {key[2]}")
            else:
                used_masks.add(found)

        # Each record holds the inputs and expectations that changed since the one before.
        # Shift data beyond a chain's length is padding, and the chain test's bits belong to
        # no numbered pattern, so neither needs a cause.
        def sink(kind, shift_index, state, position):
            if kind == "capture":
                context["unload"] = runner.captures - 1
            label = context["unload"]
            changes_in = []
            for index in sorted(state.changed_inputs):
                if context["inputs"][index] != state.inputs[index]:
                    context["inputs"][index] = state.inputs[index]
                    changes_in.append(f"{index} {state.inputs[index]}")
            changes_out = []
            for index in sorted(state.changed_outputs):
                if context["outputs"][index] != state.outputs[index]:
                    context["outputs"][index] = state.outputs[index]
                    changes_out.append(f"{index} {state.outputs[index]}")
            for name in CLOCKS:
                if state.inputs[INPUT_INDEX[name]] not in ("0", "P"):
                    runner.fail(f"{name} is {state.inputs[INPUT_INDEX[name]]}, neither low nor pulsed", position)
            outputs = state.outputs
            masked_before = counts["unload masked"] + counts["strobe masked"]
            pulsed = any(state.inputs[INPUT_INDEX[name]] == "P" for name in CLOCKS)
            if kind == "shift":
                checked = scan_outputs
            elif kind == "capture" and pulsed:
                checked = range(len(OUTPUTS))
            else:
                # the capture's second cycle has no pulse and strobes nothing
                checked = []
            counts["compared"] += len(OUTPUTS) - outputs.count("X")
            for index in checked:
                if outputs[index] != "X":
                    continue
                signal = OUTPUTS[index]
                if kind == "shift":
                    chain = int(signal[9:-1])
                    if shift_index >= lengths[chain]:
                        counts["padding"] += 1
                    elif label is not None:
                        counts["unload masked"] += 1
                        cell = str(lengths[chain] - 1 - shift_index)
                        check_mask((label, f"chain {chain}", cell), [(label, str(chain), cell),
                                                                      (label, f"chain{chain}", cell)])
                elif not functional(signal):
                    continue
                elif arguments.set == "full":
                    counts["strobe masked"] += 1
                    check_mask((label, signal, "0"), [(label, signal, "0"), (label, signal, "-")])
            clock = "".join(str(int(state.inputs[INPUT_INDEX[name]] == "P")) for name in CLOCKS)
            masked_here = counts["unload masked"] + counts["strobe masked"] - masked_before
            lines.append(f"{kind[0]} {-1 if label is None else label} {shift_index if shift_index is not None else 0} "
                         f"{clock} {masked_here} {len(changes_in)} {' '.join(changes_in)} "
                         f"{len(changes_out)} {' '.join(changes_out)}")

        runner = Runner(stil, arguments.period_ns, arguments.set == "embedded", sink)
        runner.run()
        if runner.captures == 0:
            raise Failure("the file holds no capture pattern")
        if uncaused:
            for line in uncaused[:10]:
                print(f"masked bit without a cause: {line}")
            raise Failure(f"{len(uncaused)} masked bits have no line in {arguments.masked}")
        unused = sorted(set(masked) - used_masks)
        if unused:
            for key in unused[:5]:
                print(f"masked-bit line of no masked bit: pattern {key[0]} {key[1]} {key[2]}")
            raise Failure(f"{len(unused)} lines of {arguments.masked} name no masked bit of the file")

        header = [f"inputs {len(INPUTS)} {' '.join(INPUTS)}", f"outputs {len(OUTPUTS)} {' '.join(OUTPUTS)}",
                  f"cycles {runner.cycle} patterns {runner.captures}"]
        pathlib.Path(arguments.vectors).write_text("\n".join(header + lines) + "\n")
        names = [f"{index} {position} {name}" for index in range(CHAINS)
                 for position, (name, _, _) in enumerate(cells[index])]
        pathlib.Path(arguments.cell_names).write_text("\n".join(names) + "\n")
        print(f"{arguments.stil}: {runner.captures} patterns, {runner.cycle} cycles, longest chain {longest}, "
              f"{counts['compared']} bits to compare, {counts['unload masked']} unload and "
              f"{counts['strobe masked']} output bits masked, each with a cause, {counts['padding']} padding bits")
        if runner.unassigned:
            print(f"inputs driven X because no vector assigns them: {', '.join(sorted(runner.unassigned)[:8])}")
        if runner.overridden:
            print(f"{runner.overridden} functional input values of the embedded set replaced by X")
        print("stil vectors PASS")
        return 0
    except (Failure, OSError, ValueError) as error:
        print(f"stil vectors FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
