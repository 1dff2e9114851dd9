# ---------------------------------------------------------------------
# trial_report.py    Cell counts and cone placement of a trial patch
# ---------------------------------------------------------------------

"""Reads a logic patch written by flow/common/eco_patch.py and the routed
layout that it applies to. Writes the patch's new cells counted by master
and by function, and the placement of the changed cone in the layout: the
registers whose inputs change, the cells that the patch rewires or
removes, and the drivers of the routed nets that the new cells read."""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'flow', 'common'))
from eco_patch import Library, Netlist  # noqa: E402

GROUPS = ['inverter', 'buffer', 'NAND2', 'NAND3', 'NAND4', 'NOR2', 'NOR3', 'NOR4', 'AND2', 'AND3', 'AND4',
          'OR2', 'OR3', 'OR4', 'XOR/XNOR', 'mux', 'AOI/OAI', 'flip-flop', 'other']


def function_group(master):
    base = re.sub(r'^sg13g2_', '', master)
    base = re.sub(r'_\d+$', '', base)
    logic = re.match(r'(nand|nor|and|or)(\d)b?$', base)
    if base.startswith('inv'):
        return 'inverter'
    if base.startswith('buf') or base.startswith('dlygate'):
        return 'buffer'
    if logic:
        return logic.group(1).upper() + logic.group(2)
    if base in ('xor2', 'xnor2'):
        return 'XOR/XNOR'
    if base.startswith('mux'):
        return 'mux'
    if re.match(r'[ao]\d+', base):
        return 'AOI/OAI'
    if base.startswith('dfr') or base.startswith('sdf'):
        return 'flip-flop'
    return 'other'


# =====================================================================
# Layout
# =====================================================================

def read_sizes(path):
    sizes = {}
    master = None
    for line in open(path):
        words = line.split()
        if words[:1] == ['MACRO']:
            master = words[1]
        elif words[:1] == ['SIZE'] and master:
            sizes[master] = (float(words[1]), float(words[3]))
            master = None
    return sizes


def read_placement(path):
    """Cell outlines in microns, by instance name without DEF escapes."""
    placement = {}
    units = 1000.0
    inside = False
    component = re.compile(r'^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)')
    for line in open(path):
        if line.startswith('UNITS DISTANCE MICRONS'):
            units = float(line.split()[3])
        elif line.startswith('COMPONENTS'):
            inside = True
        elif line.startswith('END COMPONENTS'):
            break
        elif inside:
            match = component.match(line)
            if match:
                name, master, x, y, orientation = match.groups()
                placement[name.replace('\\', '')] = (master, int(x) / units, int(y) / units, orientation)
    return placement


def outline(cell, sizes):
    master, x, y, orientation = cell
    width, height = sizes[master]
    if orientation in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    return x, y, x + width, y + height


def box_lines(title, names, placement, sizes):
    boxes = [outline(placement[name], sizes) for name in names]
    if not boxes:
        return ['%s: none' % title]
    left = min(box[0] for box in boxes)
    bottom = min(box[1] for box in boxes)
    right = max(box[2] for box in boxes)
    top = max(box[3] for box in boxes)
    mean_x = sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes)
    mean_y = sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes)
    return [
        '%s (%d cells)' % (title, len(boxes)),
        '  bounding box  (%.2f, %.2f) to (%.2f, %.2f) um, %.2f x %.2f um'
        % (left, bottom, right, top, right - left, top - bottom),
        '  centre        (%.2f, %.2f) um' % ((left + right) / 2, (bottom + top) / 2),
        '  mean of cells (%.2f, %.2f) um' % (mean_x, mean_y),
    ]


# =====================================================================
# Report
# =====================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--patch', required=True, help='patch.json of the trial')
    parser.add_argument('--routed', required=True, help='netlist of the routed layout')
    parser.add_argument('--def', dest='def_file', required=True, help='DEF of the routed layout')
    parser.add_argument('--lef', required=True, help='standard-cell LEF')
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--name', required=True)
    parser.add_argument('--counts', required=True)
    parser.add_argument('--cone', required=True)
    args = parser.parse_args()

    patch = json.load(open(args.patch))
    sizes = read_sizes(args.lef)
    placement = read_placement(args.def_file)

    # New cells by master and by function
    by_master = {}
    for cell in patch['new_cells']:
        by_master[cell['master']] = by_master.get(cell['master'], 0) + 1
    by_group = {group: 0 for group in GROUPS}
    area = {group: 0.0 for group in GROUPS}
    for master, count in by_master.items():
        group = function_group(master)
        by_group[group] += count
        area[group] += count * sizes[master][0] * sizes[master][1]
    registers = sorted({endpoint.rsplit('/', 1)[0] for endpoint in patch['changed_endpoints']})

    lines = [
        'Trial %s: new cells of the patch on the routed engine' % args.name,
        '',
        'changed register inputs  %d' % len(patch['changed_endpoints']),
        'changed registers        %d' % len(registers),
        'rewired pins             %d' % len(patch['rewires']),
        'removed cells            %d' % len(patch['removed_cells']),
        'new cells                %d' % len(patch['new_cells']),
        'new cell area            %.1f um2' % sum(area.values()),
        '',
        '%-12s %6s %10s' % ('function', 'cells', 'area um2'),
    ]
    for group in GROUPS:
        lines.append('%-12s %6d %10.1f' % (group, by_group[group], area[group]))
    lines.append('%-12s %6d %10.1f' % ('total', sum(by_group.values()), sum(area.values())))
    lines += ['', '%-22s %6s  %s' % ('master', 'cells', 'function')]
    for master in sorted(by_master):
        lines.append('%-22s %6d  %s' % (master, by_master[master], function_group(master)))
    with open(args.counts, 'w') as out:
        out.write('\n'.join(lines) + '\n')

    # Cone in the routed layout
    routed = Netlist(args.routed, Library(args.liberty))
    roles = {}
    for name in registers:
        roles.setdefault(name, 'register')
    for rewire in patch['rewires']:
        roles.setdefault(rewire['inst'], 'rewired')
    for name in patch['removed_cells']:
        roles.setdefault(name, 'removed')
    new_names = {cell['name'] for cell in patch['new_cells']}
    sources = set()
    for cell in patch['new_cells']:
        outputs = routed.library.outputs(cell['master'])
        for pin, net in cell['pins'].items():
            if pin in outputs or net in new_names:
                continue
            driver = routed.driver.get(net)
            if driver and driver[0] not in roles:
                sources.add(driver[0])
    missing = sorted(name for name in list(roles) + list(sources) if name not in placement)
    if missing:
        raise SystemExit('trial_report: %d cells are not placed in %s, such as %s'
                         % (len(missing), args.def_file, missing[0]))

    cone = list(roles)
    lines = ['Trial %s: changed cone in the routed engine (engine coordinates)' % args.name, '']
    lines += box_lines('Registers, rewired and removed cells', cone, placement, sizes)
    lines += box_lines('Registers whose inputs change', registers, placement, sizes)
    lines += box_lines('Drivers of the routed nets that the new cells read', sorted(sources), placement, sizes)
    lines += ['', 'Changed registers']
    lines += ['  ' + name for name in registers]
    lines += ['', '%-9s %-56s %-20s %10s %10s' % ('role', 'cell', 'master', 'x um', 'y um')]
    for name in sorted(roles, key=lambda item: (roles[item], item)) + sorted(sources):
        left, bottom, right, top = outline(placement[name], sizes)
        lines.append('%-9s %-56s %-20s %10.2f %10.2f' % (roles.get(name, 'source'), name, placement[name][0],
                                                         (left + right) / 2, (bottom + top) / 2))
    with open(args.cone, 'w') as out:
        out.write('\n'.join(lines) + '\n')
    print('trial_report: %s, %d new cells, %d changed register inputs, cone of %d cells'
          % (args.name, len(patch['new_cells']), len(patch['changed_endpoints']), len(cone)))


if __name__ == '__main__':
    main()
