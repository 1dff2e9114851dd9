# ---------------------------------------------------------------------
# metal_sim.py    Bit-parallel simulation for the metal fix
# ---------------------------------------------------------------------

"""Simulates a gate netlist on words of 64 patterns, with the values of
its registers, macro outputs and input ports drawn as flow/common/eco_patch.py
draws them, so that two netlists whose registers share their names see the
same values. A batch may hold some of those leaves at constants, so that
rare conditions of the fix are seen often."""

import re

import numpy as np

from eco_patch import random_words, topological_cells

ALL_ONES = np.uint64(2**64 - 1)


class Simulation:
    def __init__(self, netlist, batches, words):
        self.netlist = netlist
        self.batches = batches
        self.sizes = words if isinstance(words, list) else [words] * len(batches)
        self.order = topological_cells(netlist)
        self.values = self.run()

    def leaf(self, key, batch):
        words = self.sizes[batch]
        if key == "1'b0":
            return np.zeros(words, dtype=np.uint64)
        if key == "1'b1":
            return np.full(words, ALL_ONES, dtype=np.uint64)
        return random_words(key, batch, self.batches[batch], words)

    def run(self):
        """Values of every net, one array of words over all batches."""
        netlist = self.netlist
        library = netlist.library
        total = sum(self.sizes)
        ones = np.full(total, ALL_ONES, dtype=np.uint64)
        values = {}

        def value(net):
            if net in values:
                return values[net]
            key = netlist.leaf_key(net)
            if key is None:
                raise RuntimeError('net %s read before its driver' % net)
            values[net] = np.concatenate([self.leaf(key, batch) for batch in range(len(self.batches))])
            return values[net]

        for name in self.order:
            master, pins = netlist.cells[name]
            outputs = library.outputs(master)
            inputs = {pin: value(nets[0]) for pin, nets in pins.items() if nets and pin not in outputs}
            for pin in outputs:
                if pin in pins and pins[pin]:
                    values[pins[pin][0]] = library.evaluate(master, pin, inputs, ones)
        for net in set(netlist.driver) | set(netlist.loads) | {port for _, port in netlist.ports}:
            value(net)
        return values

    def register(self, name):
        """Integer value of a register's bits, one a pattern."""
        bits = {}
        pattern = re.compile(re.escape(name) + r'\[(\d+)\]$')
        for net in self.values:
            match = pattern.match(net)
            if match:
                bits[int(match.group(1))] = net
        if not bits and name in self.values:
            return unpack(self.values[name]).astype(np.int64)
        if not bits:
            raise KeyError('no register %s' % name)
        total = np.zeros(64 * sum(self.sizes), dtype=np.int64)
        for index, net in bits.items():
            total |= unpack(self.values[net]).astype(np.int64) << index
        return total


def unpack(words):
    return np.unpackbits(words.view(np.uint8), bitorder='little').astype(bool)


def pack(flags):
    return np.packbits(flags.astype(np.uint8), bitorder='little').view(np.uint64)
