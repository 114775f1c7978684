import itertools

from liberty import LibertyError, parse_function

CONST0, CONST1, CONSTX, INPUT, BUF, NOT, AND, OR, XOR, MUX = range(10)
OP_NAMES = ['const0', 'const1', 'constx', 'input', 'buf', 'not', 'and', 'or', 'xor', 'mux']

CLOCK_PORTS = ('clk', 'pclk')
TEST_PORTS = ('clk', 'pclk', 'rst_n', 'presetn', 'scan_en', 'test_mode', 'scan_in', 'scan_out')


class ModelError(Exception):
    pass


class Master:
    """one cell of the Liberty as the model uses it"""

    def __init__(self, cell):
        self.name = cell.name
        if cell.problems:
            raise ModelError('cell %s: %s' % (cell.name, '; '.join(cell.problems[:3])))
        self.inputs = []
        self.outputs = []
        for pin in cell.pins.values():
            direction = pin.get('direction')
            if direction == 'input':
                self.inputs.append(pin['name'])
            elif direction == 'output':
                self.outputs.append(pin['name'])
            elif direction != 'internal':
                raise ModelError('cell %s pin %s has direction %r' % (cell.name, pin['name'], direction))
            if pin.get('three_state'):
                raise ModelError('cell %s pin %s is three-state' % (cell.name, pin['name']))
        self.pins = self.inputs + self.outputs
        self.kind = None
        self.functions = {}
        self.ff = None
        self.icg = None
        self.tie = None
        if not self.pins:
            self.kind = 'empty'
            return
        if cell.ff is not None:
            self.read_ff(cell)
        elif cell.attributes.get('clock_gating_integrated_cell') is not None:
            self.read_icg(cell)
        else:
            if cell.statetable is not None:
                raise ModelError('cell %s has a statetable and no clock gating attribute' % cell.name)
            for name in self.outputs:
                text = cell.pins[name].get('function')
                if text is None:
                    raise ModelError('cell %s output %s has no function' % (cell.name, name))
                expression = parse_function(text)
                for variable in expression.variables():
                    if variable not in self.inputs:
                        raise ModelError('cell %s function of %s reads %s' % (cell.name, name, variable))
                self.functions[name] = expression
            if not self.inputs and len(self.outputs) == 1 and self.functions[self.outputs[0]].op == 'const':
                self.kind = 'tie'
                self.tie = self.functions[self.outputs[0]].name
            else:
                self.kind = 'comb'
        for name in self.outputs:
            if cell.pins[name].get('x_function'):
                raise ModelError('cell %s output %s has an x_function' % (cell.name, name))

    def read_ff(self, cell):
        ff = cell.ff
        variables = ff['variables']
        for key in ('clear_preset_var1', 'clear_preset_var2', 'clocked_on_also'):
            if key in ff:
                raise ModelError('cell %s ff has %s' % (cell.name, key))
        if 'next_state' not in ff or 'clocked_on' not in ff:
            raise ModelError('cell %s ff lacks next_state or clocked_on' % cell.name)
        self.kind = 'flop'
        self.ff = {
            'variables': variables,
            'next_state': parse_function(ff['next_state']),
            'clocked_on': parse_function(ff['clocked_on']),
            'clear': parse_function(ff['clear']) if 'clear' in ff else None,
            'preset': parse_function(ff['preset']) if 'preset' in ff else None,
        }
        if self.ff['clear'] is not None and self.ff['preset'] is not None:
            raise ModelError('cell %s ff has both clear and preset' % cell.name)
        for key in ('next_state', 'clocked_on', 'clear', 'preset'):
            expression = self.ff[key]
            if expression is None:
                continue
            for variable in expression.variables():
                if variable not in self.inputs:
                    raise ModelError('cell %s ff %s reads %s' % (cell.name, key, variable))
        for name in self.outputs:
            text = cell.pins[name].get('function')
            if text is None:
                raise ModelError('cell %s output %s has no function' % (cell.name, name))
            expression = parse_function(text)
            for variable in expression.variables():
                if variable not in variables:
                    raise ModelError('cell %s output %s reads %s' % (cell.name, name, variable))
            self.functions[name] = expression
        self.find_scan_pins()

    def find_scan_pins(self):
        next_state = self.ff['next_state']
        pins = next_state.variables()
        self.scan_enable = None
        self.scan_in = None
        self.scan_invert = None
        for enable, scan_in in itertools.permutations(pins, 2):
            others = [p for p in pins if p not in (enable, scan_in)]
            follows = set()
            ignores = True
            for values in itertools.product((0, 1), repeat=len(pins)):
                assignment = dict(zip(pins, values))
                result = next_state.evaluate(assignment)
                if assignment[enable] == 1:
                    follows.add(result ^ assignment[scan_in])
                else:
                    flipped = dict(assignment)
                    flipped[scan_in] ^= 1
                    if next_state.evaluate(flipped) != result:
                        ignores = False
            if len(follows) == 1 and ignores and others:
                if self.scan_enable is not None:
                    raise ModelError('cell %s has two scan pin pairs' % self.name)
                self.scan_enable = enable
                self.scan_in = scan_in
                self.scan_invert = follows.pop()

    def read_icg(self, cell):
        roles = {}
        for pin in cell.pins.values():
            for role in ('clock_gate_clock_pin', 'clock_gate_enable_pin', 'clock_gate_test_pin',
                         'clock_gate_out_pin'):
                if pin.get(role) == 'true':
                    if role in roles:
                        raise ModelError('cell %s has two %s' % (cell.name, role))
                    roles[role] = pin['name']
        for role in ('clock_gate_clock_pin', 'clock_gate_enable_pin', 'clock_gate_test_pin',
                     'clock_gate_out_pin'):
            if role not in roles:
                raise ModelError('cell %s has no %s' % (cell.name, role))
        if cell.attributes['clock_gating_integrated_cell'] != 'latch_posedge_precontrol':
            raise ModelError('cell %s clock gating %s' % (cell.name, cell.attributes['clock_gating_integrated_cell']))
        table = cell.statetable
        if table is None or 'table' not in table or len(table['states']) != 1:
            raise ModelError('cell %s has no statetable of one state' % cell.name)
        clock = roles['clock_gate_clock_pin']
        enable = roles['clock_gate_enable_pin']
        test = roles['clock_gate_test_pin']
        state = table['states'][0]
        if sorted(table['inputs']) != sorted([clock, enable, test]):
            raise ModelError('cell %s statetable inputs %s' % (cell.name, table['inputs']))
        # every row must latch ENA | SE while the clock is low and hold while it is high
        seen_low = set()
        for row in table['table'].split(','):
            parts = row.split(':')
            if len(parts) != 3:
                raise ModelError('cell %s statetable row %r' % (cell.name, row))
            levels = dict(zip(table['inputs'], parts[0].split()))
            output = parts[2].strip()
            if levels[clock] == 'H':
                if output != 'N':
                    raise ModelError('cell %s latch changes while the clock is high' % cell.name)
                continue
            if levels[clock] != 'L':
                raise ModelError('cell %s statetable clock level %r' % (cell.name, levels[clock]))
            for en_level, te_level in itertools.product(('L', 'H'), repeat=2):
                if levels[enable] not in ('-', en_level) or levels[test] not in ('-', te_level):
                    continue
                expected = 'H' if 'H' in (en_level, te_level) else 'L'
                if output != expected:
                    raise ModelError('cell %s statetable row %r is not ENA | SE' % (cell.name, row))
                seen_low.add((en_level, te_level))
        if len(seen_low) != 4:
            raise ModelError('cell %s statetable leaves a low-clock case open' % cell.name)
        internal = [p['name'] for p in cell.pins.values() if p.get('direction') == 'internal']
        out = roles['clock_gate_out_pin']
        text = cell.pins[out].get('state_function') or cell.pins[out].get('function')
        if text is None:
            raise ModelError('cell %s gated clock has no function' % cell.name)
        expression = parse_function(text)
        for variable in expression.variables():
            if variable not in (clock, state) and variable not in internal:
                raise ModelError('cell %s gated clock reads %s' % (cell.name, variable))
        if len(self.outputs) != 1:
            raise ModelError('cell %s has %d outputs' % (cell.name, len(self.outputs)))
        self.kind = 'icg'
        self.icg = {'clock': clock, 'enable': enable, 'test': test, 'out': out, 'state': state,
                    'function': expression}


class Model:
    """the one-frame model of the capture cycle, as a gate list in topological order"""

    def __init__(self):
        self.op = []
        self.fanin = []

    def add(self, op, *fanin):
        self.op.append(op)
        self.fanin.append(fanin)
        return len(self.op) - 1


def build(module, library):
    masters = {}
    for instance in module.instances:
        if instance.cell not in masters:
            if instance.cell not in library:
                raise ModelError('cell %s of %s is in no Liberty given' % (instance.cell, instance.name))
            try:
                masters[instance.cell] = Master(library[instance.cell])
            except LibertyError as error:
                raise ModelError('cell %s: %s' % (instance.cell, error))
        master = masters[instance.cell]
        for pin in instance.connections:
            if pin not in master.pins:
                raise ModelError('%s connects %s, no logic pin of %s' % (instance.name, pin, master.name))
    return Design(module, masters)


class Design:
    def __init__(self, module, masters):
        self.module = module
        self.masters = masters
        self.instances = module.instances
        self.input_bits = []
        self.output_bits = []
        for name in module.port_order:
            direction, _ = module.ports[name]
            bits = module.port_bits(name)
            (self.input_bits if direction == 'input' else self.output_bits).extend(bits)
        for port in ('clk', 'pclk', 'scan_en', 'test_mode', 'rst_n', 'presetn'):
            if port not in self.input_bits:
                raise ModelError('no input port %s' % port)
        self.alias = {}
        for left, right in module.assigns:
            self.alias[left] = right
        self.connect()
        self.find_clock_region()
        self.make_nodes()
        self.find_chains()
        self.make_faults()

    def canonical(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 100:
                raise ModelError('assign loop at %s' % net)
        return net

    def connect(self):
        self.driver = {}
        self.loads = {}
        for bit in self.input_bits:
            self.driver[bit] = ('port', bit)
        for index, instance in enumerate(self.instances):
            master = self.masters[instance.cell]
            for pin, net in list(instance.connections.items()):
                if net is None:
                    continue
                net = self.canonical(net)
                instance.connections[pin] = net
                if pin in master.outputs:
                    if net.startswith("1'b"):
                        raise ModelError('%s/%s drives a constant' % (instance.name, pin))
                    if net in self.driver:
                        raise ModelError('net %s has two drivers' % net)
                    self.driver[net] = ('cell', index, pin)
                else:
                    self.loads.setdefault(net, []).append((index, pin))
        self.port_net = {}
        for bit in self.output_bits:
            net = self.canonical(bit)
            self.port_net[bit] = net
            self.loads.setdefault(net, []).append((-1, bit))
        for net in self.loads:
            if net not in self.driver and not net.startswith("1'b"):
                raise ModelError('net %s has loads and no driver' % net)

    def single_link(self, master):
        if master.kind != 'comb' or len(master.inputs) != 1 or len(master.outputs) != 1:
            return None
        expression = master.functions[master.outputs[0]]
        if expression.op == 'var':
            return 0
        if expression.op == 'not' and expression.args[0].op == 'var':
            return 1
        return None

    def find_clock_region(self):
        self.region = {}
        for port in CLOCK_PORTS:
            stack = [port]
            while stack:
                net = stack.pop()
                ports = self.region.setdefault(net, set())
                if port in ports:
                    continue
                ports.add(port)
                for index, pin in self.loads.get(net, []):
                    if index < 0:
                        continue
                    instance = self.instances[index]
                    master = self.masters[instance.cell]
                    if master.kind == 'comb':
                        for out in master.outputs:
                            if instance.connections.get(out):
                                stack.append(instance.connections[out])
                    elif master.kind == 'icg' and pin == master.icg['clock']:
                        out = instance.connections.get(master.icg['out'])
                        if out:
                            stack.append(out)

    def make_nodes(self):
        model = Model()
        self.model = model
        const0 = model.add(CONST0)
        const1 = model.add(CONST1)
        net_node = [{}, {}]
        self.net_node = net_node
        self.input_nodes = []
        self.input_names = []
        self.port_input_node = {}
        for bit in self.input_bits:
            if bit in CLOCK_PORTS:
                node = model.add(CONST0)
                high = model.add(INPUT)
                net_node[0][bit] = node
                net_node[1][bit] = high
                self.port_input_node[bit] = node
                continue
            node = model.add(INPUT)
            net_node[0][bit] = node
            self.input_nodes.append(node)
            self.input_names.append(bit)
            self.port_input_node[bit] = node
        for port in CLOCK_PORTS:
            self.input_nodes.append(net_node[1][port])
            self.input_names.append(port + '@high')
        self.port_count = len(self.input_nodes)

        # cell output nodes are made first as placeholders so that fanin can refer to them
        pending = []
        self.instance_output = {}
        for index, instance in enumerate(self.instances):
            master = self.masters[instance.cell]
            copies = self.instance_copies(instance, master)
            for out in master.outputs:
                net = instance.connections.get(out)
                for copy in copies:
                    node = model.add(BUF, -1)
                    self.instance_output[(index, out, copy)] = node
                    if net:
                        net_node[copy][net] = node
                    pending.append(node)
        for net in list(self.loads):
            if net.startswith("1'b"):
                net_node[0][net] = {"1'b0": const0, "1'b1": const1}.get(net) or model.add(CONSTX)

        fanout = {net: len(loads) for net, loads in self.loads.items()}
        self.pin_node = {}
        self.flop_state = {}
        self.flop_next = {}
        self.flops = []
        self.icgs = []
        for index, instance in enumerate(self.instances):
            master = self.masters[instance.cell]
            if master.kind == 'empty':
                continue
            copies = self.instance_copies(instance, master)
            pins = {}
            for pin in master.inputs:
                net = instance.connections.get(pin)
                for copy in (0, 1):
                    if net is None:
                        if copy == 0:
                            node = model.add(CONSTX)
                        else:
                            continue
                    elif net in net_node[copy]:
                        source = net_node[copy][net]
                        node = model.add(BUF, source) if fanout[net] > 1 else source
                    else:
                        continue
                    pins[(pin, copy)] = node
                    self.pin_node[(index, pin, copy)] = node
            if master.kind == 'tie':
                node = self.instance_output[(index, master.outputs[0], 0)]
                model.op[node] = CONST1 if master.tie else CONST0
                model.fanin[node] = ()
                continue
            if master.kind == 'comb':
                for copy in copies:
                    values = {pin: pins.get((pin, copy), pins.get((pin, 0))) for pin in master.inputs}
                    for out in master.outputs:
                        top = self.expression_node(master.functions[out], values)
                        self.finish_output(index, out, copy, top)
                continue
            if master.kind == 'icg':
                icg = master.icg
                enable = model.add(OR, pins[(icg['enable'], 0)], pins[(icg['test'], 0)])
                for copy in copies:
                    values = {icg['clock']: pins.get((icg['clock'], copy), pins[(icg['clock'], 0)])}
                    values[icg['state']] = enable
                    top = self.expression_node(icg['function'], values)
                    self.finish_output(index, icg['out'], copy, top)
                self.icgs.append(index)
                continue
            ff = master.ff
            state = model.add(INPUT)
            self.flop_state[index] = state
            self.flops.append(index)
            inverse = model.add(NOT, state)
            variables = {ff['variables'][0]: state, ff['variables'][1]: inverse}
            for out in master.outputs:
                top = self.expression_node(master.functions[out], variables)
                self.finish_output(index, out, 0, top)
            low = {pin: pins[(pin, 0)] for pin in master.inputs}
            high = {pin: pins.get((pin, 1), pins[(pin, 0)]) for pin in master.inputs}
            clock_low = self.expression_node(ff['clocked_on'], low)
            clock_high = self.expression_node(ff['clocked_on'], high)
            pulsed = model.add(AND, model.add(NOT, clock_low), clock_high)
            following = self.expression_node(ff['next_state'], low)
            # the kit's flop models turn an edge of unknown clock into X whatever the data, so
            # an X pulse makes the next state X here too
            unknown = model.add(AND, pulsed, model.add(NOT, pulsed))
            next_node = model.add(XOR, model.add(MUX, pulsed, following, state), unknown)
            if ff['clear'] is not None:
                clear = self.expression_node(ff['clear'], low)
                next_node = model.add(AND, model.add(NOT, clear), next_node)
            if ff['preset'] is not None:
                preset = self.expression_node(ff['preset'], low)
                next_node = model.add(OR, preset, next_node)
            self.flop_next[index] = next_node
        for node in pending:
            if model.op[node] == BUF and model.fanin[node] == (-1,):
                raise ModelError('output node %d was never set' % node)

        self.output_node = {}
        for bit in self.output_bits:
            net = self.port_net[bit]
            if net.startswith("1'b"):
                source = net_node[0][net]
            elif net not in net_node[0]:
                raise ModelError('output %s has no driver' % bit)
            else:
                source = net_node[0][net]
            self.output_node[bit] = model.add(BUF, source)
        self.topological_order()

    def instance_copies(self, instance, master):
        if master.kind not in ('comb', 'icg'):
            return (0,)
        for pin in master.inputs:
            net = instance.connections.get(pin)
            if net in self.region:
                if master.kind == 'icg' and pin != master.icg['clock']:
                    continue
                return (0, 1)
        return (0,)

    def expression_node(self, expression, values):
        model = self.model
        op = expression.op
        if op == 'var':
            return values[expression.name]
        if op == 'const':
            return model.add(CONST1 if expression.name else CONST0)
        if op == 'not':
            return model.add(NOT, self.expression_node(expression.args[0], values))
        nodes = [self.expression_node(arg, values) for arg in expression.args]
        kind = {'and': AND, 'or': OR, 'xor': XOR}[op]
        result = nodes[0]
        for node in nodes[1:]:
            result = model.add(kind, result, node)
        return result

    def finish_output(self, index, out, copy, top):
        node = self.instance_output[(index, out, copy)]
        self.model.op[node] = BUF
        self.model.fanin[node] = (top,)

    def topological_order(self):
        model = self.model
        count = len(model.op)
        fanouts = [[] for _ in range(count)]
        waiting = [0] * count
        for node in range(count):
            for source in model.fanin[node]:
                fanouts[source].append(node)
            waiting[node] = len(model.fanin[node])
        order = [node for node in range(count) if waiting[node] == 0]
        head = 0
        while head < len(order):
            node = order[head]
            head += 1
            for target in fanouts[node]:
                waiting[target] -= 1
                if waiting[target] == 0:
                    order.append(target)
        if len(order) != count:
            raise ModelError('combinational loop through %d nodes' % (count - len(order)))
        # collapse the placeholder buffers onto their sources is not done: each output pin
        # keeps its own node so that a stem fault has a node of its own
        position = [0] * count
        for new, old in enumerate(order):
            position[old] = new
        model.op = [model.op[old] for old in order]
        model.fanin = [tuple(position[s] for s in model.fanin[old]) for old in order]
        remap = position.__getitem__
        self.input_nodes = [remap(n) for n in self.input_nodes]
        self.port_input_node = {k: remap(v) for k, v in self.port_input_node.items()}
        for copy in (0, 1):
            self.net_node[copy] = {k: remap(v) for k, v in self.net_node[copy].items()}
        self.instance_output = {k: remap(v) for k, v in self.instance_output.items()}
        self.pin_node = {k: remap(v) for k, v in self.pin_node.items()}
        self.flop_state = {k: remap(v) for k, v in self.flop_state.items()}
        self.flop_next = {k: remap(v) for k, v in self.flop_next.items()}
        self.output_node = {k: remap(v) for k, v in self.output_node.items()}

    # scan chains

    def find_chains(self):
        scan_in_bits = [bit for bit in self.input_bits if bit.startswith('scan_in[')]
        scan_out_bits = [bit for bit in self.output_bits if bit.startswith('scan_out[')]
        if not scan_in_bits or len(scan_in_bits) != len(scan_out_bits):
            raise ModelError('scan_in and scan_out differ in width')
        self.chains = []
        self.link_cells = set()
        on_chain = {}
        scan_in_bits.sort(key=lambda bit: int(bit[8:-1]))
        for number, bit in enumerate(scan_in_bits):
            if bit != 'scan_in[%d]' % number:
                raise ModelError('scan_in bits are not numbered from 0')
            target = 'scan_out[%d]' % number
            cells = []
            outputs = []
            load_parity = []
            net = bit
            running = 0
            while True:
                found, link = self.follow_links(net, self.link_cells)
                if len(found) != 1:
                    after = self.instances[cells[-1]].name if cells else bit
                    raise ModelError('chain %d after %s: %d scan loads' % (number, after, len(found)))
                kind, index, pin = found[0]
                running ^= link
                if kind == 'port':
                    if pin != target:
                        raise ModelError('chain %d ends at %s' % (number, pin))
                    break
                if index in on_chain:
                    raise ModelError('%s is on two chains' % self.instances[index].name)
                on_chain[index] = number
                master = self.masters[self.instances[index].cell]
                running ^= master.scan_invert
                load_parity.append(running)
                output, output_inversion = self.chain_output(index)
                cells.append(index)
                outputs.append(output)
                running ^= output_inversion
                net = self.instances[index].connections[output]
            if not cells:
                raise ModelError('chain %d has no cell' % number)
            # a state of 0 in a cell reaches scan_out as its load parity times the whole
            # chain's inversion, since every element on the path is a buffer or an inverter
            chain = {'number': number, 'scan_in': bit, 'scan_out': target, 'cells': cells,
                     'outputs': outputs, 'load_parity': load_parity,
                     'unload_parity': [parity ^ running for parity in load_parity],
                     'trailing_inversion': running ^ load_parity[-1]}
            self.chains.append(chain)
        self.on_chain = on_chain
        self.lmax = max(len(chain['cells']) for chain in self.chains)

    def output_inversion(self, master, output):
        expression = master.functions[output]
        first = master.ff['variables'][0]
        if expression.op == 'var':
            return 0 if expression.name == first else 1
        if expression.op == 'not' and expression.args[0].op == 'var':
            return 1 if expression.args[0].name == first else 0
        raise ModelError('cell %s output %s is no copy of the state' % (master.name, output))

    def follow_links(self, net, path_cells=None):
        found = []
        inversion_of = None
        stack = [(net, 0, ())]
        seen = set()
        while stack:
            current, inversion, path = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for index, pin in self.loads.get(current, []):
                if index < 0:
                    if pin.startswith('scan_out['):
                        found.append(('port', -1, pin))
                        inversion_of = inversion
                        if path_cells is not None:
                            path_cells.update(path)
                    continue
                master = self.masters[self.instances[index].cell]
                if master.kind == 'flop' and master.scan_in == pin:
                    found.append(('cell', index, pin))
                    inversion_of = inversion
                    if path_cells is not None:
                        path_cells.update(path)
                    continue
                link = self.single_link(master)
                if link is not None:
                    out = self.instances[index].connections.get(master.outputs[0])
                    if out:
                        stack.append((out, inversion ^ link, path + (index,)))
        return found, inversion_of

    def chain_output(self, index):
        instance = self.instances[index]
        master = self.masters[instance.cell]
        candidates = []
        for out in master.outputs:
            net = instance.connections.get(out)
            if not net:
                continue
            found, _ = self.follow_links(net)
            if found:
                candidates.append(out)
        if len(candidates) != 1:
            raise ModelError('%s continues its chain on %d outputs' % (instance.name, len(candidates)))
        out = candidates[0]
        return out, self.output_inversion(master, out)

    # fault universe

    def make_faults(self):
        sites = []
        for index, instance in enumerate(self.instances):
            master = self.masters[instance.cell]
            for pin in master.pins:
                sites.append((instance.name + '/' + pin, 'pin', index, pin))
        for bit in self.input_bits:
            sites.append((bit, 'input', -1, bit))
        for bit in self.output_bits:
            sites.append((bit, 'output', -1, bit))
        sites.sort(key=lambda site: site[0])
        names = [site[0] for site in sites]
        if len(set(names)) != len(names):
            raise ModelError('two fault sites share a name')
        self.sites = sites
        self.site_nodes = []
        for name, kind, index, pin in sites:
            if kind == 'input':
                nodes = [self.net_node[c][pin] for c in (0, 1) if pin in self.net_node[c]]
            elif kind == 'output':
                nodes = [self.output_node[pin]]
            else:
                master = self.masters[self.instances[index].cell]
                if pin in master.inputs:
                    nodes = [self.pin_node[(index, pin, c)] for c in (0, 1) if (index, pin, c) in self.pin_node]
                else:
                    nodes = [self.instance_output[(index, pin, c)] for c in (0, 1)
                             if (index, pin, c) in self.instance_output]
            if master_is_empty(self, kind, index):
                nodes = []
            self.site_nodes.append(nodes)


def master_is_empty(design, kind, index):
    if kind != 'pin':
        return False
    return design.masters[design.instances[index].cell].kind == 'empty'
