import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<symbol>[()\[\]{};:,.=])
""", re.VERBOSE | re.DOTALL)


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ('cell', 'name', 'connections')

    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.connections = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.wires = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return ['%s[%d]' % (name, i) for i in range(high, low + step, step)]


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count('\n', 0, position) + 1
            raise NetlistError('line %d: cannot read %r' % (line, text[position:position + 30]))
        position = match.end()
        kind = match.lastgroup
        if kind == 'space':
            continue
        value = match.group(kind)
        if kind == 'escaped':
            kind = 'name'
            value = value[1:]
        if value.startswith('`'):
            raise NetlistError('compiler directive %s' % value)
        tokens.append((kind, value))
    return tokens


def read_netlist(path, top=None):
    with open(path) as handle:
        text = handle.read()
    if '`' in re.sub(r'//[^\n]*', '', text):
        raise NetlistError('%s: compiler directives are not read' % path)
    tokens = tokenize(text)
    modules = {}
    index = 0

    def expect(value):
        nonlocal index
        if tokens[index][1] != value:
            raise NetlistError('expected %r, found %r after %r' % (value, tokens[index][1], tokens[index - 3:index]))
        index += 1

    def take_name():
        nonlocal index
        kind, value = tokens[index]
        if kind != 'name':
            raise NetlistError('expected a name, found %r' % value)
        index += 1
        return value

    def read_range():
        nonlocal index
        if tokens[index][1] != '[':
            return None
        expect('[')
        high = int(tokens[index][1])
        index += 1
        expect(':')
        low = int(tokens[index][1])
        index += 1
        expect(']')
        return (high, low)

    def read_net():
        nonlocal index
        kind, value = tokens[index]
        if kind == 'number':
            index += 1
            match = re.fullmatch(r"1'[bB]([01xXzZ])", value)
            if match is None:
                raise NetlistError('constant %s is not one bit' % value)
            return "1'b" + match.group(1).lower()
        if value == '{':
            raise NetlistError('concatenation in a connection is not read')
        name = take_name()
        if tokens[index][1] == '[':
            expect('[')
            bit = int(tokens[index][1])
            index += 1
            if tokens[index][1] != ']':
                raise NetlistError('part select of %s is not read' % name)
            expect(']')
            return '%s[%d]' % (name, bit)
        return name

    while index < len(tokens):
        if tokens[index][1] != 'module':
            raise NetlistError('expected module, found %r' % (tokens[index][1],))
        index += 1
        module = Module(take_name())
        modules[module.name] = module
        if tokens[index][1] == '(':
            expect('(')
            while tokens[index][1] != ')':
                if tokens[index][1] in ('input', 'output', 'inout'):
                    raise NetlistError('ANSI port lists are not read')
                module.port_order.append(take_name())
                if tokens[index][1] == ',':
                    index += 1
            expect(')')
        expect(';')
        while tokens[index][1] != 'endmodule':
            keyword = tokens[index][1]
            if keyword in ('input', 'output', 'inout', 'wire'):
                index += 1
                width = read_range()
                names = [take_name()]
                while tokens[index][1] == ',':
                    index += 1
                    names.append(take_name())
                expect(';')
                for name in names:
                    if keyword == 'wire':
                        module.wires[name] = width
                    else:
                        if keyword == 'inout':
                            raise NetlistError('inout port %s' % name)
                        module.ports[name] = (keyword, width)
                continue
            if keyword == 'assign':
                index += 1
                left = read_net()
                expect('=')
                right = read_net()
                expect(';')
                module.assigns.append((left, right))
                continue
            cell = take_name()
            if tokens[index][1] == '#':
                raise NetlistError('parameters on %s are not read' % cell)
            instance = Instance(cell, take_name())
            expect('(')
            while tokens[index][1] != ')':
                expect('.')
                pin = take_name()
                expect('(')
                if tokens[index][1] == ')':
                    net = None
                else:
                    net = read_net()
                expect(')')
                if pin in instance.connections:
                    raise NetlistError('%s connects pin %s twice' % (instance.name, pin))
                instance.connections[pin] = net
                if tokens[index][1] == ',':
                    index += 1
            expect(')')
            expect(';')
            module.instances.append(instance)
        index += 1
    if top is None:
        if len(modules) != 1:
            raise NetlistError('%d modules and no top given' % len(modules))
        top = next(iter(modules))
    if top not in modules:
        raise NetlistError('no module %s' % top)
    for name in modules:
        if name != top:
            raise NetlistError('hierarchical netlist: module %s besides %s' % (name, top))
    return modules[top]
