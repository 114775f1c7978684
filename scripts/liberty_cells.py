import gzip
import pathlib
import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')

# table data is most of a timing library and is never read here
TABLES = re.compile(r"\b(?:values|index_\d)\s*\([^)]*\)\s*;?")
COMMENTS = re.compile(r"/\*.*?\*/", re.S)

CELL_ATTRIBUTES = {"clock_gating_integrated_cell"}
PIN_ATTRIBUTES = {"direction", "function", "state_function", "three_state", "clock_gate_clock_pin",
                  "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"}
STATE_ATTRIBUTES = {"next_state", "clocked_on", "clear", "preset", "data_in", "enable"}
STATE_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable"}


class LibertyError(Exception):
    pass


class Cell:

    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.attributes = {}
        self.pins = {}
        self.states = []
        self.buses = []

    def logic_pins(self):
        """Pins with direction input or output, in the order of the library."""
        return [pin for pin, attributes in self.pins.items()
                if attributes.get("direction") in ("input", "output")]

    def inouts(self):
        return [pin for pin, attributes in self.pins.items() if attributes.get("direction") == "inout"]

    def undirected(self):
        return [pin for pin, attributes in self.pins.items()
                if attributes.get("direction") not in ("input", "output", "inout", "internal")]

    def direction(self, pin):
        return self.pins[pin].get("direction")


def unquote(value):
    value = value.strip()
    if len(value) >= 2 and value[0] == '"' and value[-1] == '"':
        value = value[1:-1]
    return value.replace("\\\n", " ").strip()


def library_text(path):
    path = pathlib.Path(path)
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            text = handle.read()
    else:
        text = path.read_text()
    text = COMMENTS.sub(" ", text)
    text = text.replace("\\\r\n", " ").replace("\\\n", " ")
    return TABLES.sub(" ", text)


def read_library(path):
    """Return the cells of one Liberty file."""
    cells = []
    items = TOKEN.findall(library_text(path))
    stack = []
    index = 0
    count = len(items)
    while index < count:
        word = items[index]
        if word == "}":
            if not stack:
                raise LibertyError(f"{path}: unbalanced '}}'")
            stack.pop()
            index += 1
            continue
        if word == ";":
            index += 1
            continue
        following = items[index + 1] if index + 1 < count else ""

        # simple attribute, whose semicolon some libraries leave out
        if following == ":":
            if index + 2 >= count:
                raise LibertyError(f"{path}: the attribute {word} has no value")
            if stack:
                record(stack[-1], word, unquote(items[index + 2]))
            index += 3
            continue

        # group or complex attribute
        if following == "(":
            end = index + 2
            while end < count and items[end] != ")":
                end += 1
            arguments = [unquote(item) for item in items[index + 2:end] if item != ","]
            if end + 1 < count and items[end + 1] == "{":
                stack.append(open_group(stack, word, arguments, cells, path))
                index = end + 2
            else:
                index = end + 1
            continue
        raise LibertyError(f"{path}: unparsed text near '{' '.join(items[index:index + 6])}'")
    if stack:
        raise LibertyError(f"{path}: a group is not closed")
    return cells


def open_group(stack, kind, arguments, cells, path):
    parent = stack[-1] if stack else None
    if kind == "cell" and parent is not None and parent[0] == "library":
        name = arguments[0]
        cell = Cell(name, str(path))
        cells.append(cell)
        return ("cell", cell)
    if parent is not None and parent[0] == "cell":
        cell = parent[1]
        if kind == "pin":
            attributes = {}
            for name in arguments:
                cell.pins[name] = attributes
            return ("pin", attributes)
        if kind in ("bus", "bundle"):
            cell.buses.append(arguments[0] if arguments else kind)
            return ("skip", None)
        if kind in STATE_GROUPS:
            state = {"kind": kind, "variables": arguments}
            cell.states.append(state)
            return ("state", state)
    if kind == "library":
        return ("library", None)
    return ("skip", None)


def record(group, name, value):
    kind, target = group
    if kind == "cell" and name in CELL_ATTRIBUTES:
        target.attributes[name] = value
    elif kind == "pin" and name in PIN_ATTRIBUTES:
        target[name] = value
    elif kind == "state" and name in STATE_ATTRIBUTES:
        target[name] = value


def read_libraries(paths):
    cells = {}
    for path in paths:
        for cell in read_library(path):
            known = cells.get(cell.name)
            if known is None:
                cells[cell.name] = cell
            elif ({pin: attributes.get("direction") for pin, attributes in known.pins.items()}
                  != {pin: attributes.get("direction") for pin, attributes in cell.pins.items()}):
                raise LibertyError(f"{cell.name} has other pins in {path} than in {known.source}")
    return cells


# Boolean functions of Liberty: ! and ' invert, ^ is exclusive or, * & and a space are and,
# + and | are or.
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'^*&+|()])")


def parse_function(text):
    """Return an expression tree: ('var', name), ('const', 0|1), ('not', e), ('and'|'or'|'xor', [e...])."""
    items = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise LibertyError(f"unparsed function '{text}'")
        items.append(match.group(1))
        position = match.end()
    tree, end = parse_or(items, 0, text)
    if end != len(items):
        raise LibertyError(f"unparsed function '{text}'")
    return tree


def parse_or(items, index, text):
    terms = []
    term, index = parse_and(items, index, text)
    terms.append(term)
    while index < len(items) and items[index] in ("+", "|"):
        term, index = parse_and(items, index + 1, text)
        terms.append(term)
    return (terms[0], index) if len(terms) == 1 else (("or", terms), index)


def parse_and(items, index, text):
    factors = []
    factor, index = parse_xor(items, index, text)
    factors.append(factor)
    while index < len(items):
        if items[index] in ("*", "&"):
            factor, index = parse_xor(items, index + 1, text)
        elif items[index] not in ("+", "|", ")", "^", "'"):
            factor, index = parse_xor(items, index, text)
        else:
            break
        factors.append(factor)
    return (factors[0], index) if len(factors) == 1 else (("and", factors), index)


def parse_xor(items, index, text):
    terms = []
    term, index = parse_unary(items, index, text)
    terms.append(term)
    while index < len(items) and items[index] == "^":
        term, index = parse_unary(items, index + 1, text)
        terms.append(term)
    return (terms[0], index) if len(terms) == 1 else (("xor", terms), index)


def parse_unary(items, index, text):
    if index >= len(items):
        raise LibertyError(f"function '{text}' ends early")
    word = items[index]
    if word == "!":
        operand, index = parse_unary(items, index + 1, text)
        tree = ("not", operand)
    elif word == "(":
        tree, index = parse_or(items, index + 1, text)
        if index >= len(items) or items[index] != ")":
            raise LibertyError(f"function '{text}' has an open parenthesis")
        index += 1
    elif word in ("0", "1"):
        tree = ("const", int(word))
        index += 1
    elif word[0].isalpha() or word[0] == "_":
        tree = ("var", word)
        index += 1
    else:
        raise LibertyError(f"unexpected '{word}' in function '{text}'")
    while index < len(items) and items[index] == "'":
        tree = ("not", tree)
        index += 1
    return tree, index


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    if tree[0] == "not":
        return variables(tree[1])
    found = set()
    for operand in tree[1]:
        found |= variables(operand)
    return found


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    results = [evaluate(operand, values) for operand in tree[1]]
    if kind == "and":
        return int(all(results))
    if kind == "or":
        return int(any(results))
    return sum(results) % 2
