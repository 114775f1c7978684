import os
import subprocess
import tempfile

import numpy as np

from model import INPUT


def write_model(design, path):
    model = design.model
    count = len(model.op)
    fanin = np.full((count, 3), -1, dtype=np.int32)
    for node, sources in enumerate(model.fanin):
        fanin[node, :len(sources)] = sources
    with open(path, 'wb') as handle:
        np.array([count], dtype=np.int32).tofile(handle)
        np.array(model.op, dtype=np.uint8).tofile(handle)
        fanin.tofile(handle)


def write_faults(handle, faults):
    start = [0]
    nodes = []
    values = []
    for injections in faults:
        for node, value in injections:
            nodes.append(node)
            values.append(value)
        start.append(len(nodes))
    np.array([len(faults)], dtype=np.int32).tofile(handle)
    np.array(start, dtype=np.int32).tofile(handle)
    np.array(nodes, dtype=np.int32).tofile(handle)
    np.array(values, dtype=np.uint8).tofile(handle)


class Engine:
    def __init__(self, binary, design, work, threads):
        self.binary = binary
        self.design = design
        self.work = work
        self.threads = threads
        os.makedirs(work, exist_ok=True)
        self.model_path = os.path.join(work, 'model.bin')
        write_model(design, self.model_path)
        if not os.access(binary, os.X_OK):
            raise RuntimeError('simulator %s is not built' % binary)

    def run(self, command, writer):
        with tempfile.NamedTemporaryFile(dir=self.work, suffix='.job', delete=False) as job:
            writer(job)
            job_path = job.name
        result_path = job_path[:-4] + '.out'
        try:
            subprocess.run([self.binary, command, self.model_path, job_path, result_path,
                            str(self.threads)], check=True)
            return result_path
        finally:
            os.unlink(job_path)

    def fault_simulate(self, inputs, observed, patterns, faults, active, causes=False):
        """first detecting pattern per fault (-1 for none), good observed values and X causes"""
        patterns = np.ascontiguousarray(patterns, dtype=np.uint8)
        count = patterns.shape[0]

        def writer(handle):
            np.array([len(inputs)], dtype=np.int32).tofile(handle)
            np.array(inputs, dtype=np.int32).tofile(handle)
            np.array([len(observed)], dtype=np.int32).tofile(handle)
            np.array(observed, dtype=np.int32).tofile(handle)
            np.array([count], dtype=np.int32).tofile(handle)
            patterns.tofile(handle)
            write_faults(handle, faults)
            np.array(active, dtype=np.uint8).tofile(handle)
            np.array([1 if causes else 0], dtype=np.int32).tofile(handle)

        result_path = self.run('fsim', writer)
        try:
            with open(result_path, 'rb') as handle:
                first = np.fromfile(handle, dtype=np.int32, count=len(faults))
                good = np.fromfile(handle, dtype=np.uint8, count=count * len(observed))
                cause = np.fromfile(handle, dtype=np.int32, count=count * len(observed) if causes else 0)
        finally:
            os.unlink(result_path)
        good = good.reshape(count, len(observed))
        if causes:
            cause = cause.reshape(count, len(observed))
        return first, good, cause

    def chain_simulate(self, inputs, states, nexts, strobes, cycles, strobed, faults, active, cut, initial=2):
        cycles = np.ascontiguousarray(cycles, dtype=np.uint8)
        strobed = np.ascontiguousarray(strobed, dtype=np.uint8)

        def writer(handle):
            np.array([len(inputs)], dtype=np.int32).tofile(handle)
            np.array(inputs, dtype=np.int32).tofile(handle)
            np.array([len(states)], dtype=np.int32).tofile(handle)
            np.array(states, dtype=np.int32).tofile(handle)
            np.array(nexts, dtype=np.int32).tofile(handle)
            np.array([len(strobes)], dtype=np.int32).tofile(handle)
            np.array(strobes, dtype=np.int32).tofile(handle)
            np.array([cycles.shape[0]], dtype=np.int32).tofile(handle)
            cycles.tofile(handle)
            strobed.tofile(handle)
            np.array([len(active)], dtype=np.int32).tofile(handle)
            np.array(sorted(active), dtype=np.int32).tofile(handle)
            np.array([len(cut)], dtype=np.int32).tofile(handle)
            np.array(sorted(cut), dtype=np.int32).tofile(handle)
            write_faults(handle, faults)
            np.array([initial], dtype=np.int32).tofile(handle)

        result_path = self.run('chain', writer)
        try:
            with open(result_path, 'rb') as handle:
                detected = np.fromfile(handle, dtype=np.int32, count=len(faults))
                good = np.fromfile(handle, dtype=np.uint8, count=cycles.shape[0] * len(strobes))
        finally:
            os.unlink(result_path)
        return detected, good.reshape(cycles.shape[0], len(strobes))


def check_inputs(design, inputs):
    for node in inputs:
        if design.model.op[node] != INPUT:
            raise RuntimeError('node %d is no input' % node)


def search_job(engine, inputs, modes, faults, targets, steps, local_points=None, local_modes=()):
    """run the SAT search on each target; steps[k] lists (mode, conflict limit) in order"""

    def writer(handle):
        np.array([len(inputs)], dtype=np.int32).tofile(handle)
        np.array(inputs, dtype=np.int32).tofile(handle)
        np.array([len(modes)], dtype=np.int32).tofile(handle)
        for constraint, relaxes, observed in modes:
            np.array(constraint, dtype=np.uint8).tofile(handle)
            np.array([relaxes], dtype=np.int32).tofile(handle)
            np.array([len(observed)], dtype=np.int32).tofile(handle)
            np.array(observed, dtype=np.int32).tofile(handle)
        write_faults(handle, faults)
        np.array([len(targets)], dtype=np.int32).tofile(handle)
        np.array(targets, dtype=np.int32).tofile(handle)
        start = [0]
        for step in steps:
            start.append(start[-1] + len(step))
        np.array(start, dtype=np.int32).tofile(handle)
        np.array([mode for step in steps for mode, _ in step], dtype=np.int32).tofile(handle)
        np.array([limit for step in steps for _, limit in step], dtype=np.int32).tofile(handle)
        points = local_points or [[] for _ in targets]
        start = [0]
        for entry in points:
            start.append(start[-1] + len(entry))
        np.array(start, dtype=np.int32).tofile(handle)
        np.array([node for entry in points for node in entry], dtype=np.int32).tofile(handle)
        np.array([1 if m in local_modes else 0 for m in range(len(modes))], dtype=np.uint8).tofile(handle)

    result_path = engine.run('search', writer)
    try:
        with open(result_path, 'rb') as handle:
            total = sum(len(step) for step in steps)
            outcome = np.fromfile(handle, dtype=np.int32, count=total)
            sizes = np.fromfile(handle, dtype=np.int32, count=len(targets))
            cube_inputs = np.fromfile(handle, dtype=np.int32, count=int(sizes.sum()))
            cube_values = np.fromfile(handle, dtype=np.uint8, count=int(sizes.sum()))
    finally:
        os.unlink(result_path)
    results = []
    position = 0
    cursor = 0
    for k, step in enumerate(steps):
        outcomes = [int(v) for v in outcome[position:position + len(step)]]
        position += len(step)
        size = int(sizes[k])
        cube = dict(zip(cube_inputs[cursor:cursor + size].tolist(), cube_values[cursor:cursor + size].tolist()))
        cursor += size
        results.append((outcomes, cube))
    return results
