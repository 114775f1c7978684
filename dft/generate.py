import argparse
import hashlib
import json
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from liberty import read_liberty  # noqa: E402
from model import ModelError, build  # noqa: E402
from netlist import read_netlist  # noqa: E402
from simulate import Engine  # noqa: E402
import writers  # noqa: E402

FUNCTIONAL_INPUTS = ('tower_in_valid', 'tower_in_data', 'tower_in_first', 'tower_in_last',
                     'apb_psel', 'apb_penable', 'apb_pwrite', 'apb_paddr', 'apb_pwdata')
FUNCTIONAL_OUTPUTS = ('tower_out_valid', 'tower_out_data', 'tower_out_first', 'tower_out_last',
                      'tower_out_density', 'apb_prdata', 'apb_pready', 'apb_pslverr')
CLASSES = ('tied', 'unused', 'redundant', 'detected', 'chain', 'untestable', 'undetected', 'aborted')
X = 2


def base_name(bit):
    return bit.split('[')[0]


class Generator:
    def __init__(self, design, engine, settings, log):
        self.design = design
        self.engine = engine
        self.settings = settings
        self.log = log
        self.rng = np.random.default_rng(settings['seed'])
        model = design.model

        self.scan_flops = [index for chain in design.chains for index in chain['cells']]
        scan_set = set(self.scan_flops)
        self.nonscan_flops = [index for index in design.flops if index not in scan_set]
        self.inputs = list(design.input_nodes) + [design.flop_state[i] for i in design.flops]
        self.input_names = list(design.input_names) + [
            design.instances[i].name + '/state' for i in design.flops]
        self.input_index = {name: k for k, name in enumerate(self.input_names)}
        self.state_index = {index: len(design.input_nodes) + k for k, index in enumerate(design.flops)}
        self.functional = [k for k, name in enumerate(design.input_names)
                           if base_name(name) in FUNCTIONAL_INPUTS]
        unknown = [name for name in design.input_names
                   if base_name(name.replace('@high', '')) not in FUNCTIONAL_INPUTS + (
                       'clk', 'pclk', 'rst_n', 'presetn', 'scan_en', 'test_mode', 'scan_in')]
        unknown += [bit for bit in design.output_bits
                    if base_name(bit) not in FUNCTIONAL_OUTPUTS + ('scan_out',)]
        if unknown:
            raise ModelError('ports that the test protocol does not name: %s' % unknown[:5])
        self.nonscan_inputs = [self.state_index[i] for i in self.nonscan_flops]
        self.domain = {}
        for index in design.flops:
            self.domain[index] = self.flop_domain(index)
        for chain in design.chains:
            domains = {self.domain[i] for i in chain['cells']}
            if len(domains) != 1 or None in domains:
                raise ModelError('chain %d mixes clock domains %s' % (chain['number'], domains))
            chain['clock'] = domains.pop()

        self.output_obs = [design.output_node[bit] for bit in design.output_bits]
        self.scan_obs = [design.flop_next[i] for i in self.scan_flops]
        self.obs_names = [('port', bit) for bit in design.output_bits] + [
            ('flop', index) for index in self.scan_flops]
        self.all_obs = self.output_obs + self.scan_obs

        self.faults = []
        self.injections = []
        for site_number, nodes in enumerate(design.site_nodes):
            for value in (0, 1):
                self.faults.append((site_number, value))
                self.injections.append([(node, value) for node in nodes])
        self.proven = {}
        self.chain_found = set()
        self.classify_structure()
        self.find_chain_sites()
        self.collapse()
        log('faults: %d on %d sites, %d tied, %d unused' % (
            len(self.faults), len(design.sites), self.structural.count('tied'),
            self.structural.count('unused')))

    def floating_name(self, node):
        if not hasattr(self, 'floating'):
            self.floating = {}
            for (index, pin, copy), pin_node in self.design.pin_node.items():
                self.floating.setdefault(pin_node, self.design.instances[index].name + '/' + pin)
        return self.floating.get(node, 'node%d' % node)

    def cell_outputs(self, fault):
        # the output nodes of a combinational cell whose input pin the fault sits on
        design = self.design
        name, kind, index, pin = design.sites[self.faults[fault][0]]
        if kind != 'pin':
            return []
        master = design.masters[design.instances[index].cell]
        if master.kind != 'comb' or pin not in master.inputs:
            return []
        return [design.instance_output[(index, out, copy)] for out in master.outputs for copy in (0, 1)
                if (index, out, copy) in design.instance_output]

    def fault_domain(self, fault):
        name, kind, index, pin = self.design.sites[self.faults[fault][0]]
        if kind == 'pin' and index in self.domain:
            return self.domain[index]
        return 'pclk' if name.startswith('u_apb_bridge') or name.startswith('apb_') else 'clk'

    def flop_domain(self, index):
        design = self.design
        instance = design.instances[index]
        master = design.masters[instance.cell]
        ports = set()
        for pin in master.ff['clocked_on'].variables():
            net = instance.connections.get(pin)
            ports |= design.region.get(net, set())
        return ports.pop() if len(ports) == 1 else None

    def classify_structure(self):
        design = self.design
        tie_net = {}
        for index, instance in enumerate(design.instances):
            master = design.masters[instance.cell]
            if master.kind == 'tie':
                net = instance.connections.get(master.outputs[0])
                if net:
                    tie_net[net] = master.tie
        useful = set()
        stack = []
        scan_set = set(self.scan_flops)
        for index in self.scan_flops:
            for pin, net in design.instances[index].connections.items():
                if pin in design.masters[design.instances[index].cell].inputs and net:
                    stack.append(net)
        for bit in design.output_bits:
            stack.append(design.port_net[bit])
        while stack:
            net = stack.pop()
            if net in useful:
                continue
            useful.add(net)
            driver = design.driver.get(net)
            if driver and driver[0] == 'cell':
                instance = design.instances[driver[1]]
                master = design.masters[instance.cell]
                for pin in master.inputs:
                    source = instance.connections.get(pin)
                    if source and source not in useful:
                        stack.append(source)
        self.structural = []
        self.site_useful = []
        for site_number, (name, kind, index, pin) in enumerate(design.sites):
            tie = None
            if kind == 'pin':
                instance = design.instances[index]
                master = design.masters[instance.cell]
                net = instance.connections.get(pin)
                if master.kind == 'tie':
                    tie = master.tie
                elif net in tie_net:
                    tie = tie_net[net]
                if pin in master.inputs:
                    used = index in scan_set or any(
                        instance.connections.get(out) in useful for out in master.outputs)
                else:
                    used = net in useful
            elif kind == 'input':
                used = pin in useful
            else:
                used = True
            self.site_useful.append(used)
            for value in (0, 1):
                if tie is not None and value == tie:
                    self.structural.append('tied')
                elif not used:
                    self.structural.append('unused')
                else:
                    self.structural.append(None)

    def find_chain_sites(self):
        design = self.design
        chain_pins = set()
        for index in design.flops:
            master = design.masters[design.instances[index].cell]
            for pin in master.ff['clocked_on'].variables():
                chain_pins.add((index, pin))
            if master.scan_enable:
                chain_pins.add((index, master.scan_enable))
                chain_pins.add((index, master.scan_in))
        for index in design.icgs:
            icg = design.masters[design.instances[index].cell].icg
            for pin in (icg['clock'], icg['test'], icg['out']):
                chain_pins.add((index, pin))
        whole = set(design.link_cells)
        for index, instance in enumerate(design.instances):
            master = design.masters[instance.cell]
            if master.kind == 'comb' and design.instance_copies(instance, master) == (0, 1):
                whole.add(index)
        stack = ['scan_en']
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for index, pin in design.loads.get(net, []):
                if index < 0:
                    continue
                master = design.masters[design.instances[index].cell]
                if design.single_link(master) is not None:
                    whole.add(index)
                    out = design.instances[index].connections.get(master.outputs[0])
                    if out:
                        stack.append(out)
        for chain in design.chains:
            for index, output in zip(chain['cells'], chain['outputs']):
                chain_pins.add((index, output))
        ports = {'scan_en', 'clk', 'pclk'}
        self.chain_site = []
        for name, kind, index, pin in design.sites:
            if kind == 'pin':
                on = index in whole or (index, pin) in chain_pins
            else:
                on = pin in ports or base_name(pin) in ('scan_in', 'scan_out')
            self.chain_site.append(on)

    def collapse(self):
        # equivalent faults: the same injection, or the input and output of a buffer or
        # inverter whose input net has no other load
        design = self.design
        parent = list(range(len(self.faults)))

        def find(k):
            while parent[k] != k:
                parent[k] = parent[parent[k]]
                k = parent[k]
            return k

        def union(a, b):
            a, b = find(a), find(b)
            if a != b:
                parent[max(a, b)] = min(a, b)

        by_injection = {}
        for k, injection in enumerate(self.injections):
            if not injection:
                continue
            key = tuple(sorted(injection))
            if key in by_injection:
                union(by_injection[key], k)
            else:
                by_injection[key] = k
        site_number = {site[0]: n for n, site in enumerate(design.sites)}
        for index, instance in enumerate(design.instances):
            master = design.masters[instance.cell]
            link = design.single_link(master)
            if link is None:
                continue
            net = instance.connections.get(master.inputs[0])
            if not net or len(design.loads.get(net, [])) != 1:
                continue
            pin_in = site_number[instance.name + '/' + master.inputs[0]]
            pin_out = site_number[instance.name + '/' + master.outputs[0]]
            for value in (0, 1):
                union(2 * pin_in + value, 2 * pin_out + (value ^ link))
        self.representative = [find(k) for k in range(len(self.faults))]

    def shift_cones(self):
        # the nodes that shifting reads once every scan enable is 1: the data pins of the
        # scan flops and the functional enables of the clock gates are cut to X
        if hasattr(self, 'cones'):
            return self.cones
        design = self.design
        model = design.model
        cut = set()
        enables = []
        for index in self.scan_flops:
            master = design.masters[design.instances[index].cell]
            keep = {master.scan_enable, master.scan_in} | set(master.ff['clocked_on'].variables())
            for expression in (master.ff['clear'], master.ff['preset']):
                if expression is not None:
                    keep |= set(expression.variables())
            for pin in master.inputs:
                if pin not in keep:
                    cut.add(design.pin_node[(index, pin, 0)])
            for copy in (0, 1):
                if (index, master.scan_enable, copy) in design.pin_node:
                    enables.append(design.pin_node[(index, master.scan_enable, copy)])
        for index in design.icgs:
            icg = design.masters[design.instances[index].cell].icg
            cut.add(design.pin_node[(index, icg['enable'], 0)])
            enables.append(design.pin_node[(index, icg['test'], 0)])
        targets = [design.flop_next[i] for i in design.flops]
        targets += [design.output_node[c['scan_out']] for c in design.chains]
        active = set()
        stack = list(targets)
        while stack:
            node = stack.pop()
            if node in active:
                continue
            active.add(node)
            if node in cut:
                continue
            stack.extend(model.fanin[node])
        control = set()
        stack = list(enables)
        while stack:
            node = stack.pop()
            if node in control:
                continue
            control.add(node)
            stack.extend(model.fanin[node])
        self.cones = (sorted(active), sorted(cut & active), control)
        return self.cones

    # patterns

    def base_patterns(self, count, kind, set_name):
        names = self.input_index
        values = self.rng.integers(0, 2, size=(count, len(self.inputs)), dtype=np.uint8)
        values[:, names['scan_en']] = 0
        values[:, names['test_mode']] = 1
        for name, k in names.items():
            if name.startswith('scan_in['):
                values[:, k] = 0
        resets = self.rng.integers(0, 8, size=(count, 2)) != 0
        values[:, names['rst_n']] = resets[:, 0]
        values[:, names['presetn']] = resets[:, 1]
        values[:, names['clk@high']] = 1 if kind == 'clk' else 0
        values[:, names['pclk@high']] = 1 if kind == 'pclk' else 0
        if self.nonscan_inputs:
            values[:, self.nonscan_inputs] = X
        if set_name == 'embedded':
            values[:, self.functional] = X
        return values

    def observed(self, set_name):
        return self.all_obs if set_name == 'full' else self.scan_obs

    def random_phase(self, set_name, patterns, first, limit):
        active = np.array([first[k] < 0 and self.structural[k] is None for k in range(len(self.faults))],
                          dtype=np.uint8)
        total = 0
        batch = self.settings['random_batch']
        while total < limit:
            kinds = ['pclk' if (total + p) % 8 == 7 else 'clk' for p in range(batch)]
            block = np.concatenate([self.base_patterns(1, kind, set_name) for kind in kinds])
            found, _, _ = self.engine.fault_simulate(self.inputs, self.observed(set_name), block,
                                                     self.injections, active)
            total += batch
            useful = sorted(set(int(p) for p in found[found >= 0]))
            renumber = {p: len(patterns) + n for n, p in enumerate(useful)}
            for p in useful:
                patterns.append((kinds[p], block[p]))
            newly = 0
            for k in np.nonzero(found >= 0)[0]:
                first[k] = renumber[int(found[k])]
                active[k] = 0
                newly += 1
            self.log('%s random: %d patterns tried, %d kept, %d faults newly detected, %d left' % (
                set_name, total, len(patterns), newly, int(active.sum())))
            if newly < self.settings['random_stop'] * batch / 64:
                break


def parse_arguments(argv):
    parser = argparse.ArgumentParser(description='stuck-at pattern generation for almere_pum')
    parser.add_argument('--kit', required=True, choices=('asap7', 'sg13g2'))
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', required=True, nargs='+')
    parser.add_argument('--shift-ns', type=float, required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--out', required=True)
    parser.add_argument('--sets', default='full,embedded')
    parser.add_argument('--short', action='store_true')
    parser.add_argument('--simulator', default=None)
    parser.add_argument('--random-limit', type=int, default=None)
    parser.add_argument('--conflicts', type=int, default=20000)
    parser.add_argument('--proof-conflicts', type=int, default=100000)
    return parser.parse_args(argv)


def main(argv=None):
    args = parse_arguments(argv)
    started = time.time()
    os.makedirs(args.out, exist_ok=True)

    def log(text):
        print('[%7.1f s] %s' % (time.time() - started, text), flush=True)

    simulator = args.simulator or os.path.join(os.path.dirname(os.path.abspath(__file__)), '..',
                                               'build', 'dft', 'fsim')
    library = read_liberty(args.liberty)
    module = read_netlist(args.netlist)
    design = build(module, library)
    log('netlist %s: %d instances, %d model nodes, %d flops, chains %s' % (
        args.netlist, len(design.instances), len(design.model.op), len(design.flops),
        [len(c['cells']) for c in design.chains]))
    with open(args.netlist, 'rb') as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    sets = [s for s in args.sets.split(',') if s]
    if args.short:
        sets = sets[:1]
    settings = {
        'seed': args.seed, 'threads': args.threads, 'short': args.short,
        'random_batch': 512 if args.short else 1024,
        'random_limit': args.random_limit or (512 if args.short else 8192),
        'random_stop': 4.0,
        'search_conflicts': args.conflicts, 'proof_conflicts': args.proof_conflicts,
        'pclk_share': '1 in 8 random patterns',
        'reset_one_probability': 0.875,
    }
    engine = Engine(os.path.abspath(simulator), design, os.path.join(args.out, 'work'), args.threads)
    generator = Generator(design, engine, settings, log)
    writers.write_chains(design, os.path.join(args.out, 'chains.txt'))
    summary = {'netlist': os.path.abspath(args.netlist), 'netlist_sha256': digest, 'kit': args.kit,
               'shift_period_ns': args.shift_ns, 'settings': settings, 'sets': {}}
    results = {}
    for set_name in sets:
        result = run_set(generator, set_name, args, log)
        writers.write_set(generator, result, args.out, set_name, args.shift_ns)
        summary['sets'][set_name] = writers.set_summary(generator, result, args.shift_ns)
        results[set_name] = result
        log('%s: %s' % (set_name, json.dumps(summary['sets'][set_name]['coverage'])))
    if 'full' in results and 'embedded' in results:
        summary['sets']['embedded']['boundary_faults'] = writers.boundary(
            generator, results['full'], results['embedded'], args.out)
    writers.write_summary(summary, args.out)
    log('done')
    return 0


def run_set(generator, set_name, args, log):
    settings = generator.settings
    faults = generator.faults
    first = np.full(len(faults), -1, dtype=np.int64)
    patterns = []
    generator.random_phase(set_name, patterns, first, settings['random_limit'])
    result = {'patterns': patterns, 'first': first, 'proofs': {}}
    chain_test(generator, set_name, result, log)
    generator.chain_found = result['chain_detected']
    if not args.short:
        import atpg
        atpg.deterministic_phase(generator, set_name, patterns, first, result['proofs'], log)
    finish_set(generator, set_name, result, log)
    return result


def pattern_values(generator, patterns):
    if patterns:
        return np.stack([p[1] for p in patterns])
    return np.zeros((0, len(generator.inputs)), dtype=np.uint8)


def chain_test(generator, set_name, result, log):
    design = generator.design
    engine = generator.engine
    first = result['first']
    values = pattern_values(generator, result['patterns'])
    chain_faults = [k for k in range(len(generator.faults))
                    if first[k] < 0 and generator.structural[k] is None and generator.chain_site[generator.faults[k][0]]]
    if generator.settings['short']:
        # the short mode simulates the chain test fault-free only, for its unload data
        chain_faults = []
    cycles, strobed = chain_test_cycles(generator, set_name, values)
    states = [design.flop_state[i] for i in design.flops]
    nexts = [design.flop_next[i] for i in design.flops]
    strobes = [design.output_node['scan_out[%d]' % c['number']] for c in design.chains]
    active, cut, control = generator.shift_cones()
    candidates = [generator.injections[k] for k in chain_faults]
    detected, good_strobes = engine.chain_simulate(generator.inputs, states, nexts, strobes, cycles,
                                                   strobed, candidates, active, cut)
    found = {chain_faults[n] for n in range(len(chain_faults)) if detected[n] >= 0}
    rest = [k for k in chain_faults if k not in found and any(node in control for node, _ in generator.injections[k])]
    log('%s chain test, scan path cone of %d nodes: %d of %d faults detected, %d reach a scan enable' % (
        set_name, len(active), len(found), len(chain_faults), len(rest)))
    if rest:
        detected, _ = engine.chain_simulate(generator.inputs, states, nexts, strobes, cycles, strobed,
                                            [generator.injections[k] for k in rest],
                                            range(len(design.model.op)), [])
        found |= {rest[n] for n in range(len(rest)) if detected[n] >= 0}
    # a fault that keeps flops from shifting leaves them at their first state, which X hides;
    # it counts where it is seen from both an all-0 and an all-1 first state
    held = [k for k in chain_faults if k not in found]
    if held:
        seen = [set(), set()]
        reaching = [k for k in held if any(node in control for node, _ in generator.injections[k])]
        local = [k for k in held if k not in set(reaching)]
        for group, nodes, cut_nodes in ((local, active, cut), (reaching, range(len(design.model.op)), [])):
            if not group:
                continue
            for initial in (0, 1):
                detected, _ = engine.chain_simulate(generator.inputs, states, nexts, strobes, cycles, strobed,
                                                    [generator.injections[k] for k in group], nodes, cut_nodes,
                                                    initial)
                seen[initial] |= {group[n] for n in range(len(group)) if detected[n] >= 0}
        log('%s chain test from a known first state: %d of %d more faults detected' % (
            set_name, len(seen[0] & seen[1]), len(held)))
        found |= seen[0] & seen[1]
    result['chain_detected'] = found
    result['chain_expected'] = good_strobes[design.lmax:]
    check_chain_expectation(generator, result['chain_expected'])
    log('%s chain test: %d of %d scan path faults detected' % (set_name, len(found), len(chain_faults)))


def finish_set(generator, set_name, result, log):
    patterns = result['patterns']
    engine = generator.engine
    values = pattern_values(generator, patterns)
    active = np.array([generator.structural[k] is None for k in range(len(generator.faults))], dtype=np.uint8)
    first, good, causes = engine.fault_simulate(generator.inputs, generator.observed(set_name), values,
                                                generator.injections, active, causes=True)
    result['values'] = values
    result['good'] = good
    result['causes'] = causes
    result['first'] = first
    log('%s: %d patterns, %d faults detected on the final simulation' % (
        set_name, len(patterns), int((first >= 0).sum())))
    classify(generator, result)


def chain_test_cycles(generator, set_name, values):
    design = generator.design
    lmax = design.lmax
    names = generator.input_index
    rows = np.zeros((2 * lmax, len(generator.inputs)), dtype=np.uint8)
    rows[:, names['scan_en']] = 1
    rows[:, names['test_mode']] = 1
    rows[:, names['rst_n']] = 1
    rows[:, names['presetn']] = 1
    rows[:, names['clk@high']] = 1
    rows[:, names['pclk@high']] = 1
    if set_name == 'embedded':
        rows[:, generator.functional] = X
    next_load = load_strings(generator, values[0]) if len(values) else None
    strobed = np.zeros((2 * lmax, len(design.chains)), dtype=np.uint8)
    for chain in design.chains:
        column = names[chain['scan_in']]
        for cycle in range(lmax):
            rows[cycle, column] = int('0011'[cycle % 4])
            if next_load is not None:
                rows[lmax + cycle, column] = int(next_load[chain['number']][cycle])
        strobed[lmax:lmax + len(chain['cells']), chain['number']] = 1
    return rows, strobed


def chain_test_states(generator, chain):
    lmax = generator.design.lmax
    loaded = []
    n = len(chain['cells'])
    for position in range(n):
        cycle = lmax - 1 - position
        bit = int('0011'[cycle % 4])
        loaded.append(bit ^ chain['load_parity'][position])
    return loaded


def check_chain_expectation(generator, expected):
    # the simulated unload of the chain test must match the parities of the trace
    for chain in generator.design.chains:
        states = chain_test_states(generator, chain)
        n = len(chain['cells'])
        for i in range(n):
            position = n - 1 - i
            want = states[position] ^ chain['unload_parity'][position]
            got = int(expected[i, chain['number']])
            if got != want:
                raise ModelError('chain %d cell %d: chain test unloads %s, the parities give %d' % (
                    chain['number'], position, got, want))


def load_strings(generator, row):
    design = generator.design
    lmax = design.lmax
    strings = {}
    for chain in design.chains:
        n = len(chain['cells'])
        text = ['0'] * (lmax - n)
        for j in range(n):
            position = n - 1 - j
            value = int(row[generator.state_index[chain['cells'][position]]])
            if value == X:
                raise ModelError('pattern loads X into %s' % design.instances[chain['cells'][position]].name)
            text.append(str(value ^ chain['load_parity'][position]))
        strings[chain['number']] = ''.join(text)
    return strings


def classify(generator, result):
    classes = []
    patterns = []
    first = result['first']
    for k in range(len(generator.faults)):
        structural = generator.structural[k]
        proof = result['proofs'].get(k)
        if structural:
            name = structural
        elif proof == 'redundant':
            name = 'redundant'
        elif first[k] >= 0:
            name = 'detected'
        elif k in result['chain_detected']:
            name = 'chain'
        elif proof == 'untestable':
            name = 'untestable'
        elif proof == 'aborted':
            name = 'aborted'
        else:
            name = 'undetected'
        classes.append(name)
        patterns.append(int(first[k]) if name == 'detected' else -1)
    result['classes'] = classes
    result['pattern_of'] = patterns


if __name__ == '__main__':
    sys.exit(main())
