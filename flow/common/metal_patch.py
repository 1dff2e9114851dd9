# ---------------------------------------------------------------------
# metal_patch.py    Metal fix on spare cells from a written fix
# ---------------------------------------------------------------------

"""Maps a fix, written as gates on named nets of a routed netlist, onto
that netlist's spare cells, and shows by simulation that the fixed netlist
agrees with a new synthesized netlist at every register, macro, clock gate
and output port.

The fix file has one statement a line:

    fix NAME                      start of a fix, for the reports
    scope PREFIX                  prefix of register names in checks
    batch REG=VALUE ...           extra patterns with registers held
    check NET EXPRESSION          NET must carry the RTL function
    gate NAME MASTER PIN=NET ...  a spare of MASTER, its output named NAME,
                                  and near=CELL for the spare nearest CELL
    redrive NET GATE [GATE ...]   loads of NET move to the first gate's
                                  output, but for the pins of the gates
    move CELL/PIN NET             one pin moves to NET or a gate's output

A check's expression is written in the RTL's operators over the scope's
registers, with parentheses around every comparison. Each gate takes the
free spare of its master nearest the cells that it connects. No cell is
added, removed, resized or moved: the edits are connections alone."""

import argparse
import json
import re
import sys

import numpy as np

from eco_patch import Library, Netlist, endpoints
from metal_sim import Simulation, pack, unpack

WORDS = 64
WITNESS_WORDS = 4
MAX_FANOUT = 8
# The spare plan's reach limit, along x plus y
MAX_DISTANCE = 200.0
RANDOM_BATCHES = 4


# =====================================================================
# Fix file
# =====================================================================

def read_fix(path):
    statements = []
    for number, line in enumerate(open(path), 1):
        text = line.split('#', 1)[0].strip()
        if text:
            words = text.split()
            statements.append((number, words[0], words[1:], text))
    return statements


def read_positions(def_path):
    """Lower-left corner of every component in um, and the DEF's units."""
    text = open(def_path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    positions = {}
    for name, x, y in re.findall(r'^\s*-\s+(\S+)\s+\S+\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)',
                                 text, re.M):
        positions[name.replace('\\', '')] = (int(x) / units, int(y) / units)
    return positions


def read_spares(path):
    """Spare cells of the level's own placement: name, master, cluster, place."""
    spares = {}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith('#') or words[0] == 'cluster':
            continue
        cluster, name, master, x, y = words[:5]
        if 'tie' in name or master.startswith('sg13g2_tie'):
            continue
        spares[name] = {'master': master, 'cluster': int(cluster), 'x': float(x), 'y': float(y)}
    return spares


# =====================================================================
# Functions of the RTL's registers
# =====================================================================

class Registers:
    def __init__(self, simulation):
        self.simulation = simulation
        self.cache = {}

    def value(self, name):
        if name not in self.cache:
            bits = self.simulation.register(name)
            vector = any(net.startswith(name + '[') for net in self.simulation.values)
            self.cache[name] = bits if vector else bits.astype(bool)
        return self.cache[name]


def evaluate(expression, scope, registers):
    text = expression.replace('&&', '&').replace('||', '|')
    text = re.sub(r'!(?!=)', '~', text)
    names = {}

    def name(match):
        word = match.group(0)
        if re.fullmatch(r'\d+', word):
            return word
        key = '_r%d' % len(names)
        names[key] = registers.value(scope + word if scope else word)
        return key

    text = re.sub(r"[A-Za-z_][\w.]*(?:\[\d+\])?|\d+", name, text)
    result = eval(text, {'__builtins__': {}}, names)
    return np.asarray(result).astype(bool)


# =====================================================================
# Netlist edits
# =====================================================================

class Editor:
    def __init__(self, netlist, library, positions, spares):
        self.netlist = netlist
        self.library = library
        self.positions = positions
        # A spare is free only while every input is on its tie net, so that
        # a later fix on a fixed layout never takes a spare already in use.
        self.free = {}
        self.in_use = []
        for name, spare in spares.items():
            master, pins = netlist.cells[name]
            inputs = [nets[0] for pin, nets in pins.items() if nets and pin not in library.outputs(master)]
            if all(re.fullmatch(r'spare_\d+_(low|high)_\d+', net) for net in inputs):
                self.free[name] = spare
            else:
                self.in_use.append(name)
        self.gates = {}
        self.edits = []

    def net_of(self, word):
        if word in self.gates:
            return self.gates[word]['net']
        if word not in self.netlist.driver and word not in self.netlist.loads:
            raise SystemExit('metal_patch: no net %s' % word)
        return word

    def place_of(self, cell):
        if cell not in self.positions:
            raise SystemExit('metal_patch: no place for %s' % cell)
        return self.positions[cell]

    def net_cells(self, net):
        cells = [load[0] for load in self.netlist.loads.get(net, [])]
        if net in self.netlist.driver:
            cells.append(self.netlist.driver[net][0])
        return cells

    def connect(self, cell, pin, net):
        master, pins = self.netlist.cells[cell]
        old = pins[pin][0] if pin in pins and pins[pin] else None
        if old is not None:
            self.netlist.loads[old] = [load for load in self.netlist.loads.get(old, [])
                                       if (load[0], load[1]) != (cell, pin)]
        pins[pin] = [net]
        if pin in self.library.outputs(master):
            self.netlist.driver[net] = (cell, pin, 0)
        else:
            self.netlist.loads.setdefault(net, []).append((cell, pin, 0))
        return old

    def gate(self, name, master, connections, destinations, fix, near=None):
        if name in self.gates:
            raise SystemExit('metal_patch: gate %s given twice' % name)
        nets = {pin: self.net_of(net) for pin, net in connections.items()}
        # The nearest free spare to the cells that the gate will connect. A
        # gate that takes over loads stands among them and their old
        # driver, because it sits in their path, and its other inputs may
        # come from farther away. A gate may instead stand near a named cell.
        cells = [cell for cell in destinations if cell in self.positions]
        if near is not None:
            if near not in self.positions:
                raise SystemExit('metal_patch: gate %s is to stand near %s, which is not placed' % (name, near))
            cells = [near]
        if not cells:
            cells = [cell for net in nets.values() for cell in self.net_cells(net) if cell in self.positions]
        if not cells:
            raise SystemExit('metal_patch: gate %s connects no placed cell' % name)
        places = [self.place_of(cell) for cell in cells]
        centre = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
        candidates = sorted((abs(spare['x'] - centre[0]) + abs(spare['y'] - centre[1]), spare_name)
                            for spare_name, spare in self.free.items() if spare['master'] == master)
        if not candidates:
            raise SystemExit('metal_patch: no free spare %s for gate %s' % (master, name))
        distance, spare_name = candidates[0]
        if distance > MAX_DISTANCE:
            raise SystemExit('metal_patch: the nearest free %s for gate %s is %.1f um from its cells, over %.0f um'
                             % (master, name, distance, MAX_DISTANCE))
        spare = self.free.pop(spare_name)
        connected = cells + [cell for net in nets.values() for cell in self.net_cells(net) if cell in self.positions]
        reach = max(abs(spare['x'] - x) + abs(spare['y'] - y) for x, y in map(self.place_of, connected))
        output_pins = self.library.outputs(master)
        if len(output_pins) != 1:
            raise SystemExit('metal_patch: %s has %d outputs' % (master, len(output_pins)))
        spare_pins = self.netlist.cells[spare_name][1]
        for pin in connections:
            if pin not in spare_pins:
                raise SystemExit('metal_patch: %s has no input %s' % (master, pin))
        missing = [pin for pin in spare_pins if pin not in connections and pin not in output_pins]
        if missing:
            raise SystemExit('metal_patch: gate %s leaves inputs %s tied' % (name, ' '.join(missing)))
        net = 'metal_' + name
        for pin, input_net in nets.items():
            tie = self.connect(spare_name, pin, input_net)
            self.edits.append(('connect', spare_name, pin, input_net, tie))
        self.connect(spare_name, output_pins[0], net)
        self.edits.append(('drive', spare_name, output_pins[0], net, None))
        self.gates[name] = {'spare': spare_name, 'master': master, 'net': net, 'cluster': spare['cluster'],
                            'x': spare['x'], 'y': spare['y'], 'centre': centre, 'distance': distance,
                            'reach': reach, 'fix': fix}

    def move(self, cell, pin, net):
        if cell not in self.netlist.cells or pin not in self.netlist.cells[cell][1]:
            raise SystemExit('metal_patch: no pin %s/%s' % (cell, pin))
        old = self.connect(cell, pin, net)
        self.edits.append(('move', cell, pin, net, old))

    def redrive(self, net, gate_names):
        target = self.net_of(gate_names[0])
        kept = {self.gates[name]['spare'] for name in gate_names if name in self.gates}
        loads = [load for load in self.netlist.loads.get(net, []) if load[0] not in kept]
        if not loads:
            raise SystemExit('metal_patch: net %s has no load to move' % net)
        for cell, pin, _ in loads:
            self.move(cell, pin, target)
        return len(loads)


# =====================================================================
# Comparison
# =====================================================================

def compare(fixed, new, batches, sizes, inserted):
    fixed_values = Simulation(fixed, batches, sizes).values
    new_values = Simulation(new, batches, sizes).values
    fixed_points = {key: net for key, net in endpoints(fixed)}
    differing = []
    for key, net in endpoints(new):
        if key[0] == 'port' and any(re.fullmatch(pattern.replace('*', '.*'), key[1]) for pattern in inserted):
            continue
        if key not in fixed_points:
            raise SystemExit('metal_patch: %s of the new netlist has no pin in the fixed one' % (key,))
        if not np.array_equal(fixed_values[fixed_points[key]], new_values[net]):
            differing.append('%s/%s[%d]' % key)
    return differing


def witness_batches(path, netlist):
    batches = []
    seen = set()
    for difference in json.load(open(path)):
        fixed = {}
        for leaf, value in difference['leaves'].items():
            if ':' in leaf:
                fixed['cell:%s:Q:0' % leaf.split(':')[0]] = value
            else:
                fixed['port:' + leaf] = value
        signature = tuple(sorted(fixed.items()))
        if fixed and signature not in seen:
            seen.add(signature)
            batches.append(fixed)
    return batches


def held_batch(words, netlist, scope):
    fixed = {}
    for word in words:
        name, value = word.split('=')
        value = int(value, 0)
        bits = {}
        for net in netlist.driver:
            match = re.fullmatch(re.escape(scope + name) + r'(?:\[(\d+)\])?', net)
            if match:
                bits[int(match.group(1) or 0)] = net
        if not bits:
            raise SystemExit('metal_patch: no register %s%s' % (scope, name))
        for index, net in bits.items():
            cell = netlist.driver[net][0]
            fixed['cell:%s:Q:0' % cell] = (value >> index) & 1
    return fixed


# =====================================================================
# Main
# =====================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument('--routed', required=True, help='netlist of the routed database with spares')
    parser.add_argument('--def', dest='def_path', required=True, help='DEF of the same database')
    parser.add_argument('--spares', required=True, help='list of the spare cells')
    parser.add_argument('--new', required=True, help='synthesized netlist of the new RTL')
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--fix', required=True)
    parser.add_argument('--differences', help='JSON list of differing inputs with witness values')
    parser.add_argument('--inserted', nargs='*', default=[], help='output ports that are not compared (scan)')
    parser.add_argument('--out', required=True, help='edit list for the layout stage')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    library = Library(args.liberty)
    routed = Netlist(args.routed, library)
    fixed = Netlist(args.routed, library)
    new = Netlist(args.new, library)
    positions = read_positions(args.def_path)
    spares = read_spares(args.spares)
    for name in spares:
        if name not in fixed.cells:
            raise SystemExit('metal_patch: spare %s is not in the netlist' % name)
    statements = read_fix(args.fix)

    # Patterns: random, then with the fix's registers held, then the
    # witnesses of the equivalence check's differences
    batches = [{} for _ in range(RANDOM_BATCHES)]
    scope = ''
    for _, keyword, words, _ in statements:
        if keyword == 'scope':
            scope = words[0] + '.'
        elif keyword == 'batch':
            batches.append(held_batch(words, routed, scope))
    sizes = [WORDS] * len(batches)
    witnesses = []
    if args.differences:
        witnesses = witness_batches(args.differences, routed)
        batches += witnesses
        sizes += [WITNESS_WORDS] * len(witnesses)
    patterns = 64 * sum(sizes)
    print('metal_patch: %d batches of %d patterns and %d of %d from the witnesses'
          % (len(sizes) - len(witnesses), WORDS * 64, len(witnesses), WITNESS_WORDS * 64))

    differing = compare(routed, new, batches, sizes, args.inserted)
    print('metal_patch: %d inputs differ before the fix' % len(differing))

    # Checks of the named nets against the RTL
    routed_simulation = Simulation(routed, batches, sizes)
    registers = Registers(routed_simulation)
    editor = Editor(fixed, library, positions, spares)
    print('metal_patch: %d spares free, %d already in use' % (len(editor.free), len(editor.in_use)))
    fix = None
    scope = ''
    checked = 0
    moved = {}
    for number, keyword, words, text in statements:
        if keyword == 'fix':
            fix = words[0]
        elif keyword == 'scope':
            scope = words[0] + '.'
        elif keyword == 'batch':
            pass
        elif keyword == 'check':
            net = words[0]
            if net not in routed_simulation.values:
                raise SystemExit('metal_patch: line %d: no net %s' % (number, net))
            wanted = evaluate(' '.join(words[1:]), scope, registers)
            carried = unpack(routed_simulation.values[net])
            if not np.array_equal(wanted, carried):
                raise SystemExit('metal_patch: line %d: %s differs from its function on %d of %d patterns'
                                 % (number, net, int((wanted != carried).sum()), patterns))
            if wanted.all() or not wanted.any():
                raise SystemExit('metal_patch: line %d: the function of %s is constant over the patterns'
                                 % (number, net))
            checked += 1
        elif keyword == 'gate':
            name, master = words[0], words[1]
            connections = dict(word.split('=') for word in words[2:])
            near = connections.pop('near', None)
            destinations = []
            for later_number, later_keyword, later_words, _ in statements:
                if later_number > number and later_keyword == 'redrive' and later_words[1] == name:
                    destinations += [load[0] for load in fixed.loads.get(later_words[0], [])]
                    destinations.append(fixed.driver[later_words[0]][0])
                if later_number > number and later_keyword == 'move' and later_words[1] == name:
                    destinations.append(later_words[0].split('/')[0])
            editor.gate(name, master, connections, destinations, fix, near)
        elif keyword == 'redrive':
            moved[words[0]] = editor.redrive(words[0], words[1:])
        elif keyword == 'move':
            cell, pin = words[0].split('/')
            editor.move(cell, pin, editor.net_of(words[1]))
        else:
            raise SystemExit('metal_patch: line %d: unknown statement %s' % (number, keyword))
    print('metal_patch: %d nets checked against their RTL functions' % checked)

    # A net that the fix loads more must stay within the library's fanout
    # limit, as the sign-off command judges it. Diodes are no load.
    def fanout(netlist, net):
        return sum(1 for cell, _, _ in netlist.loads.get(net, [])
                   if not netlist.cells[cell][0].startswith('sg13g2_antenna'))

    crowded = []
    for net in sorted(fixed.loads):
        if fanout(fixed, net) > max(MAX_FANOUT, fanout(routed, net) if net in routed.loads else 0):
            crowded.append('%s (%d)' % (net, fanout(fixed, net)))
    if crowded:
        raise SystemExit('metal_patch: nets over the fanout limit of %d: %s' % (MAX_FANOUT, ', '.join(crowded)))

    remaining = compare(fixed, new, batches, sizes, args.inserted)
    print('metal_patch: %d inputs differ after the fix' % len(remaining))
    for point in remaining[:20]:
        print('  still differs: %s' % point)

    # Edits for the layout stage, in the order made
    with open(args.out, 'w') as out:
        for kind, cell, pin, net, old in editor.edits:
            out.write('%s %s %s %s %s\n' % (kind, cell, pin, net, old or '-'))

    touched = set()
    for kind, cell, pin, net, old in editor.edits:
        touched.add(net)
        if old:
            touched.add(old)
    with open(args.report, 'w') as report:
        report.write('# Metal fix on spare cells, written by flow/common/metal_patch.py\n')
        report.write('# %d inputs differed before the fix and %d after it, over %d patterns\n'
                     % (len(differing), len(remaining), patterns))
        report.write('# %d nets checked against their RTL functions, %d edits, %d nets touched\n'
                     % (checked, len(editor.edits), len(touched)))
        report.write('%-6s %-12s %-16s %-16s %8s %9s %9s %9s %9s\n'
                     % ('fix', 'gate', 'spare', 'master', 'cluster', 'x', 'y', 'centre', 'reach'))
        for name, gate in editor.gates.items():
            report.write('%-6s %-12s %-16s %-16s %8d %9.2f %9.2f %9.1f %9.1f\n'
                         % (gate['fix'], name, gate['spare'], gate['master'], gate['cluster'], gate['x'],
                            gate['y'], gate['distance'], gate['reach']))
        for net, count in moved.items():
            report.write('redriven %-16s %d loads moved\n' % (net, count))
        for point in differing:
            report.write('differed %s\n' % point)
        for point in remaining:
            report.write('differs %s\n' % point)
    print('metal_patch: %d gates on spares, %d edits, %d nets touched' % (len(editor.gates), len(editor.edits),
                                                                          len(touched)))
    if remaining:
        sys.exit(1)


if __name__ == '__main__':
    main()
