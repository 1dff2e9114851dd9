# ---------------------------------------------------------------------
# spare_use.py    Spares used by the metal fix, and those left
# ---------------------------------------------------------------------

"""Writes the engine's spare cells that the metal fix uses, counted by
master and by cluster, and for each unit of the engine the free spares of
each master within reach of its registers. A unit is a top-level instance
of the engine (u_completion, u_thread_ctl and so on); its registers are
the cells whose names carry its prefix, since synthesis flattens the rest.
Reach is the distance along x plus y from a spare to the nearest register
of the unit."""

import argparse
import collections
import re
import sys

import numpy as np


def read_spares(path):
    spares = {}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith('#') or words[0] == 'cluster':
            continue
        if words[2].startswith('sg13g2_tie'):
            continue
        spares[words[1]] = (words[2], int(words[0]), float(words[3]), float(words[4]))
    return spares


def read_registers(def_path):
    text = open(def_path).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    registers = collections.defaultdict(list)
    pattern = re.compile(r'^\s*-\s+(\S+)\s+(sg13g2_s?dfr\w+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', re.M)
    for name, master, x, y in pattern.findall(text):
        name = name.replace('\\', '')
        if name.startswith('spare_'):
            continue
        unit = name.split('.')[0] if name.startswith('u_') else 'ports'
        registers[unit].append((int(x) / units, int(y) / units))
    return registers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--spares', required=True)
    parser.add_argument('--patch', required=True, help="the metal fix's report")
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--reach', type=float, default=100.0)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    spares = read_spares(args.spares)
    used = {}
    for line in open(args.patch):
        words = line.split()
        if len(words) >= 4 and words[2].startswith('spare_') and not line.startswith('#'):
            used[words[2]] = words[0]
    if not used:
        sys.exit('spare_use: the report names no spare')
    for name in used:
        if name not in spares:
            sys.exit('spare_use: %s is not in the list of spares' % name)
    registers = read_registers(args.def_path)
    masters = sorted({master for master, _, _, _ in spares.values()})

    with open(args.out, 'w') as out:
        out.write('# Spare cells of esp_engine used by the metal fix of release 1.4, written by\n')
        out.write('# eco/metal/spare_use.py from the fix report and the list of spares\n')
        out.write('# %d of %d spares used\n' % (len(used), len(spares)))
        out.write('\n# Used, by master and cluster\n')
        out.write('%-18s %-8s %-8s %s\n' % ('master', 'cluster', 'used', 'fixes'))
        by_key = collections.defaultdict(list)
        for name, fix in used.items():
            master, cluster, _, _ = spares[name]
            by_key[(master, cluster)].append(fix)
        for (master, cluster), fixes in sorted(by_key.items()):
            out.write('%-18s %-8d %-8d %s\n' % (master, cluster, len(fixes), ' '.join(sorted(set(fixes)))))
        out.write('\n# Free spares within %.0f um (x plus y) of each unit\'s registers, by master\n' % args.reach)
        out.write('%-16s %9s ' % ('unit', 'registers') + ' '.join('%6s' % re.sub(r'_1$', '', master[len('sg13g2_'):])
                                                           for master in masters) + '\n')
        for unit in sorted(registers):
            places = np.array(registers[unit])
            counts = []
            for master in masters:
                count = 0
                for name, (spare_master, _, x, y) in spares.items():
                    if spare_master != master or name in used:
                        continue
                    if (np.abs(places[:, 0] - x) + np.abs(places[:, 1] - y)).min() <= args.reach:
                        count += 1
                counts.append(count)
            out.write('%-16s %9d ' % (unit, len(places)) + ' '.join('%6d' % count for count in counts) + '\n')
    print('spare_use: %d spares used, %d units listed' % (len(used), len(registers)))


if __name__ == '__main__':
    main()
