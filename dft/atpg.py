import numpy as np

from simulate import search_job

FREE, FIXED0, FIXED1, UNKNOWN = 0, 1, 2, 3
FOUND, NONE, LIMIT = 10, 20, 0
ROUND = 1024


class Modes:
    """input rules and observed nodes of the frames that the search and the proofs use"""

    def __init__(self, generator, set_name):
        names = generator.input_index
        self.list = []
        self.index = {}
        nonscan = set(generator.nonscan_inputs)
        functional = set(generator.functional)
        design = generator.design
        outputs = list(generator.output_obs)
        scan = list(generator.scan_obs)
        nonscan_next = [design.flop_next[i] for i in generator.nonscan_flops]

        def rules(clock, kind):
            constraint = np.zeros(len(generator.inputs), dtype=np.uint8)
            for name, k in names.items():
                if name.startswith('scan_in['):
                    constraint[k] = FIXED0
            if kind == 'free':
                constraint[names['clk@high']] = FIXED1
                constraint[names['pclk@high']] = FIXED1
                return constraint
            constraint[names['scan_en']] = FIXED0
            constraint[names['test_mode']] = FIXED1
            constraint[names['clk@high']] = FIXED1 if clock == 'clk' else FIXED0
            constraint[names['pclk@high']] = FIXED1 if clock == 'pclk' else FIXED0
            if kind in ('full', 'embedded'):
                for k in nonscan:
                    constraint[k] = UNKNOWN
            if kind == 'embedded':
                for k in functional:
                    constraint[k] = UNKNOWN
            return constraint

        search_kind = 'full' if set_name == 'full' else 'embedded'
        search_observed = outputs + scan if set_name == 'full' else scan
        for clock in ('clk', 'pclk'):
            self.add(('search', clock), rules(clock, search_kind), search_observed)
        for clock in ('clk', 'pclk'):
            relaxes = self.index[('search', clock)] if set_name == 'full' else -1
            self.add(('held', clock), rules(clock, 'held'), outputs + scan, relaxes)
        self.add(('free', None), rules(None, 'free'), outputs + scan + nonscan_next)
        self.add(('local', None), rules(None, 'free'), [])

    def add(self, key, constraint, observed, relaxes=-1):
        self.index[key] = len(self.list)
        self.list.append((constraint, relaxes, observed))


def preferred_clocks(generator, fault):
    # a fault in the register interface's domain is tried with pclk first
    return ['pclk', 'clk'] if generator.fault_domain(fault) == 'pclk' else ['clk', 'pclk']


def classify_outcome(steps, outcomes):
    """the class of a target from the outcomes of its steps, with the clock of its cube"""
    searched = {}
    held = {}
    free = None
    for (key, _), result in zip(steps, outcomes):
        if result < 0:
            continue
        kind, clock = key
        if kind == 'local':
            if result == NONE:
                return 'redundant', None
            continue
        if kind == 'search':
            searched[clock] = result
            if result == FOUND:
                return 'found', clock
        elif kind == 'held':
            held[clock] = result
        else:
            free = result
    if not held and free is None:
        # the embedded set proves nothing: a fault that no search step reaches is left to
        # the full set's classes
        return ('aborted' if LIMIT in searched.values() else 'x-blocked'), None
    if FOUND in held.values():
        return ('aborted' if LIMIT in searched.values() else 'x-blocked'), None
    if len(held) < 2 or LIMIT in held.values():
        return 'aborted', None
    if free == NONE:
        return 'redundant', None
    if free == FOUND:
        return 'untestable', None
    return 'aborted', None


def deterministic_phase(generator, set_name, patterns, first, proofs, log):
    settings = generator.settings
    modes = Modes(generator, set_name)
    search_limit = settings['search_conflicts']
    proof_limit = settings['proof_conflicts']
    targets = [k for k in range(len(generator.faults))
               if first[k] < 0 and generator.structural[k] is None and k not in generator.chain_found]
    if set_name != 'full':
        for k, proof in generator.proven.items():
            if proof in ('redundant', 'untestable'):
                proofs[k] = proof
        targets = [k for k in targets if k not in proofs]
    log('%s search: %d target faults' % (set_name, len(targets)))
    searched = set()
    counts = {}
    rounds = 0
    missed = 0
    while True:
        batch = [k for k in targets if k not in searched and first[k] < 0][:ROUND]
        if not batch:
            break
        rounds += 1
        searched.update(batch)
        steps = []
        local_points = []
        for k in batch:
            points = generator.cell_outputs(k)
            local_points.append(points)
            step = [(('local', None), proof_limit)] if points and set_name == 'full' else []
            step += [(('search', clock), search_limit) for clock in preferred_clocks(generator, k)]
            if set_name == 'full':
                step += [(('held', 'clk'), proof_limit), (('held', 'pclk'), proof_limit),
                         (('free', None), proof_limit)]
            steps.append(step)
        coded = [[(modes.index[key], limit) for key, limit in step] for step in steps]
        results = search_job(generator.engine, generator.inputs, modes.list, generator.injections, batch, coded,
                             local_points, {modes.index[('local', None)]})

        # cubes merged first fit into patterns of their clock
        merged = []
        for k, step, (outcomes, cube) in zip(batch, steps, results):
            outcome, clock = classify_outcome(step, outcomes)
            counts[outcome] = counts.get(outcome, 0) + 1
            if outcome != 'found':
                if outcome in ('redundant', 'untestable', 'aborted'):
                    proofs[k] = outcome
                    if set_name == 'full':
                        generator.proven[k] = outcome
                elif outcome == 'x-blocked':
                    proofs[k] = 'x-blocked'
                continue
            for entry in merged:
                if entry['clock'] != clock:
                    continue
                assigned = entry['cube']
                if all(assigned.get(i, v) == v for i, v in cube.items()):
                    assigned.update(cube)
                    entry['members'].append(k)
                    break
            else:
                merged.append({'clock': clock, 'cube': dict(cube), 'members': [k]})
        if not merged:
            continue
        block = []
        for entry in merged:
            row = generator.base_patterns(1, entry['clock'], set_name)[0]
            for i, v in entry['cube'].items():
                row[i] = v
            block.append((entry['clock'], row))
        values = np.stack([row for _, row in block])
        active = np.array([first[k] < 0 and generator.structural[k] is None and proofs.get(k) != 'redundant'
                           for k in range(len(generator.faults))], dtype=np.uint8)
        found, _, _ = generator.engine.fault_simulate(generator.inputs, generator.observed(set_name), values,
                                                      generator.injections, active)
        useful = sorted(set(int(p) for p in found[found >= 0]))
        renumber = {p: len(patterns) + n for n, p in enumerate(useful)}
        for p in useful:
            patterns.append(block[p])
        for k in np.nonzero(found >= 0)[0]:
            first[k] = renumber[int(found[k])]
        round_missed = sum(1 for entry in merged for k in entry['members'] if first[k] < 0)
        missed += round_missed
        log('%s search round %d: %d targets, %d cubes in %d patterns, %d kept, %d faults left undetected, %s' % (
            set_name, rounds, len(batch), sum(len(e['members']) for e in merged), len(merged), len(useful),
            int(((first < 0) & np.array([generator.structural[k] is None for k in range(len(first))])).sum()),
            counts))
    if missed:
        raise RuntimeError('%d faults with a cube were not detected in fault simulation' % missed)
    log('%s search: %d rounds, outcomes %s' % (set_name, rounds, counts))
