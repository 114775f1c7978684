import gzip
import re

GROUP_START = re.compile(r'^\s*([A-Za-z_][\w]*)\s*\((.*)\)\s*\{\s*$')
COMPLEX_ATTRIBUTE = re.compile(r'^\s*([A-Za-z_][\w]*)\s*\((.*)\)\s*;?\s*$')
IGNORED_COMPLEX = {'rise_capacitance_range', 'fall_capacitance_range', 'capacitance_range'}
GROUP_INLINE = re.compile(r'^\s*([A-Za-z_][\w]*)\s*\(([^)]*)\)\s*\{(.*)\}\s*;?\s*$')
SIMPLE_ATTRIBUTE = re.compile(r'^\s*([A-Za-z_][\w]*)\s*:\s*(.*?)\s*;?\s*$')

# groups whose content carries no logic; skipped with everything inside them
IGNORED_GROUPS = {
    'timing', 'internal_power', 'leakage_power', 'pg_pin', 'test_cell',
    'receiver_capacitance', 'output_ccb', 'input_ccb', 'ccsn_first_stage',
    'ccsn_last_stage', 'dynamic_current', 'intrinsic_parasitic', 'leakage_current',
    'gate_leakage', 'tlatch', 'rise_capacitance_range', 'fall_capacitance_range',
    'electromigration', 'max_cap', 'min_pulse_width', 'minimum_period',
}
CELL_GROUPS = {'pin', 'ff', 'statetable'}
READ_PIN_ATTRIBUTES = {'direction', 'function', 'state_function', 'internal_node',
                       'clock_gate_clock_pin', 'clock_gate_enable_pin',
                       'clock_gate_test_pin', 'clock_gate_out_pin', 'three_state',
                       'x_function'}
READ_FF_ATTRIBUTES = {'clocked_on', 'next_state', 'clear', 'preset', 'clocked_on_also',
                      'clear_preset_var1', 'clear_preset_var2', 'power_down_function'}


class LibertyError(Exception):
    pass


class Cell:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.pins = {}
        self.attributes = {}
        self.ff = None
        self.statetable = None
        self.problems = []


def unquote(text):
    text = text.strip()
    if len(text) >= 2 and text[0] == '"' and text[-1] == '"':
        return text[1:-1]
    return text


def open_text(path):
    if path.endswith('.gz'):
        return gzip.open(path, 'rt')
    return open(path)


def logical_lines(handle):
    pending = ''
    in_comment = False
    for raw in handle:
        line = raw.rstrip('\n')
        if in_comment or '/*' in line:
            out = ''
            index = 0
            while index < len(line):
                if in_comment:
                    end = line.find('*/', index)
                    if end < 0:
                        index = len(line)
                    else:
                        in_comment = False
                        index = end + 2
                else:
                    start = line.find('/*', index)
                    if start < 0:
                        out += line[index:]
                        index = len(line)
                    else:
                        out += line[index:start]
                        in_comment = True
                        index = start + 2
            line = out
        if line.rstrip().endswith('\\'):
            pending += line.rstrip()[:-1] + ' '
            continue
        yield pending + line
        pending = ''
    if pending:
        yield pending


def read_liberty(paths, cells=None):
    if cells is None:
        cells = {}
    for path in paths:
        read_one(path, cells)
    return cells


def read_one(path, cells):
    stack = []
    cell = None
    pin = None
    skip_depth = 0
    with open_text(path) as handle:
        for number, line in enumerate(logical_lines(handle), 1):
            stripped = line.strip()
            if not stripped:
                continue
            if skip_depth:
                skip_depth += stripped.count('{') - stripped.count('}')
                continue
            inline = GROUP_INLINE.match(stripped)
            start = GROUP_START.match(stripped) if not inline else None
            if start or inline:
                kind = (start or inline).group(1)
                name = unquote((start or inline).group(2))
                if inline and kind == 'statetable' and cell is not None and stack[-1] == 'cell':
                    parts = [unquote(v) for v in re.findall(r'"[^"]*"', inline.group(2))]
                    table = re.fullmatch(r'\s*table\s*:\s*"([^"]*)"\s*;?\s*', inline.group(3))
                    if len(parts) != 2 or table is None:
                        cell.problems.append('%s:%d: statetable %r' % (path, number, stripped[:80]))
                        continue
                    cell.statetable = {'inputs': parts[0].split(), 'states': parts[1].split(),
                                       'table': table.group(1)}
                    continue
                if inline:
                    if cell is not None and kind not in IGNORED_GROUPS:
                        cell.problems.append('%s:%d: group %s on one line' % (path, number, kind))
                    continue
                if kind == 'cell':
                    if stack != ['library']:
                        raise LibertyError('%s:%d: cell %s outside the library group' % (path, number, name))
                    cell = Cell(name, path)
                    if name in cells and cells[name].source != path:
                        pass
                    cells.setdefault(name, cell)
                    if cells[name] is not cell:
                        cell = Cell(name, path)
                    stack.append('cell')
                    continue
                if cell is None:
                    stack.append(kind)
                    if kind != 'library':
                        skip_depth = 1
                        stack.pop()
                    continue
                if kind in IGNORED_GROUPS:
                    skip_depth = 1
                    continue
                if stack[-1] == 'cell' and kind in CELL_GROUPS:
                    if kind == 'pin':
                        if ',' in name:
                            cell.problems.append('%s:%d: pin group of several pins' % (path, number))
                        pin = {'name': name}
                        cell.pins[name] = pin
                    elif kind == 'ff':
                        if cell.ff is not None:
                            cell.problems.append('%s:%d: second ff group' % (path, number))
                        variables = [unquote(v) for v in name.split(',')]
                        if len(variables) != 2:
                            cell.problems.append('%s:%d: ff group (%s)' % (path, number, name))
                        cell.ff = {'variables': variables}
                    elif kind == 'statetable':
                        parts = [unquote(v) for v in re.findall(r'"[^"]*"', (start or inline).group(2))]
                        if len(parts) != 2:
                            cell.problems.append('%s:%d: statetable (%s)' % (path, number, name))
                        cell.statetable = {'inputs': parts[0].split() if parts else [],
                                           'states': parts[1].split() if len(parts) > 1 else []}
                    stack.append(kind)
                    continue
                cell.problems.append('%s:%d: group %s in %s' % (path, number, kind, stack[-1]))
                skip_depth = 1
                continue
            if stripped.startswith('}'):
                closing = stripped.count('}') - stripped.count('{')
                for _ in range(closing):
                    if not stack:
                        raise LibertyError('%s:%d: unbalanced brace' % (path, number))
                    kind = stack.pop()
                    if kind == 'cell':
                        if cells.get(cell.name) is cell or cells[cell.name].source == cell.source:
                            pass
                        cell = None
                    elif kind == 'pin':
                        pin = None
                continue
            attribute = SIMPLE_ATTRIBUTE.match(stripped)
            if attribute is None and cell is not None:
                complex_attribute = COMPLEX_ATTRIBUTE.match(stripped)
                if complex_attribute and complex_attribute.group(1) in IGNORED_COMPLEX:
                    continue
            if attribute is None:
                if cell is not None:
                    cell.problems.append('%s:%d: unread statement %r' % (path, number, stripped[:60]))
                continue
            if cell is None:
                continue
            key, value = attribute.group(1), unquote(attribute.group(2))
            where = stack[-1]
            if where == 'cell':
                cell.attributes[key] = value
            elif where == 'pin':
                if key in READ_PIN_ATTRIBUTES:
                    pin[key] = value
            elif where == 'ff':
                if key in READ_FF_ATTRIBUTES:
                    cell.ff[key] = value
                else:
                    cell.problems.append('%s:%d: ff statement %s' % (path, number, key))
            elif where == 'statetable':
                if key == 'table':
                    cell.statetable['table'] = value
                else:
                    cell.problems.append('%s:%d: statetable statement %s' % (path, number, key))
    if stack:
        raise LibertyError('%s: file ends inside group %s' % (path, stack[-1]))


# boolean expressions of the function attributes

TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]\.]*)|([01])|(\S))")


class Expression:
    __slots__ = ('op', 'args', 'name')

    def __init__(self, op, args=(), name=None):
        self.op = op
        self.args = list(args)
        self.name = name

    def variables(self, out=None):
        if out is None:
            out = []
        if self.op == 'var':
            if self.name not in out:
                out.append(self.name)
        for arg in self.args:
            arg.variables(out)
        return out

    def evaluate(self, values):
        if self.op == 'var':
            return values[self.name]
        if self.op == 'const':
            return self.name
        if self.op == 'not':
            return 1 - self.args[0].evaluate(values)
        results = [arg.evaluate(values) for arg in self.args]
        if self.op == 'and':
            return int(all(results))
        if self.op == 'or':
            return int(any(results))
        if self.op == 'xor':
            total = 0
            for result in results:
                total ^= result
            return total
        raise LibertyError('operator %s' % self.op)

    def __repr__(self):
        if self.op == 'var':
            return self.name
        if self.op == 'const':
            return str(self.name)
        return '%s(%s)' % (self.op, ','.join(repr(a) for a in self.args))


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None or match.end() == position:
            break
        if match.group(1):
            tokens.append(('name', match.group(1)))
        elif match.group(2):
            tokens.append(('const', int(match.group(2))))
        else:
            tokens.append(('op', match.group(3)))
        position = match.end()
    if text[position:].strip():
        raise LibertyError('cannot read function %r' % text)
    state = {'index': 0}

    def peek():
        if state['index'] < len(tokens):
            return tokens[state['index']]
        return None

    def take():
        token = tokens[state['index']]
        state['index'] += 1
        return token

    def starts_operand(token):
        return token is not None and (token[0] in ('name', 'const') or token[1] in ('(', '!'))

    def parse_or():
        terms = [parse_and()]
        while peek() is not None and peek() in (('op', '+'), ('op', '|')):
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else Expression('or', terms)

    def parse_and():
        terms = [parse_xor()]
        while True:
            token = peek()
            if token in (('op', '*'), ('op', '&')):
                take()
                terms.append(parse_xor())
            elif starts_operand(token):
                terms.append(parse_xor())
            else:
                break
        return terms[0] if len(terms) == 1 else Expression('and', terms)

    def parse_xor():
        terms = [parse_unary()]
        while peek() == ('op', '^'):
            take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else Expression('xor', terms)

    def parse_unary():
        token = peek()
        if token is None:
            raise LibertyError('function %r ends early' % text)
        if token == ('op', '!'):
            take()
            result = Expression('not', [parse_unary()])
        elif token == ('op', '('):
            take()
            result = parse_or()
            if peek() != ('op', ')'):
                raise LibertyError('unbalanced parenthesis in %r' % text)
            take()
        elif token[0] == 'name':
            take()
            result = Expression('var', name=token[1])
        elif token[0] == 'const':
            take()
            result = Expression('const', name=token[1])
        else:
            raise LibertyError('unexpected %r in function %r' % (token[1], text))
        while peek() == ('op', "'"):
            take()
            result = Expression('not', [result])
        return result

    result = parse_or()
    if peek() is not None:
        raise LibertyError('cannot read function %r after token %d' % (text, state['index']))
    return result
