# ---------------------------------------------------------------------
# trial_differences.py    eqcheck report of a trial to changed inputs
# ---------------------------------------------------------------------

"""Reads the report and log of an eqcheck run between a routed netlist and
a trial's synthesized netlist, and writes each differing point as
tools/eco_differences.py does, for flow/common/eco_patch.py.

Two cases that eco_differences.py refuses are taken here. The report can
list fewer points than eqcheck found (171 of 190 in one trial, with
max_reported_differences at 100,000), while the log names each of them.
Every point is therefore taken from the log, with its witness from the
report where there is one. A point without a witness is still named, so
that eco_patch.py copies its cone. The enable of a clock gate comes as
the point kind 'input' and is taken as the cell's GATE pin. An undecided
point, or a log whose count differs from the report's, fails."""

import json
import re
import sys

report_path, log_path, routed_path, out_path = sys.argv[1:5]

report = json.load(open(report_path))
verdict = report.get('verdict')
if verdict == 'EQUIVALENT':
    json.dump([], open(out_path, 'w'))
    print('trial_differences: no difference')
    sys.exit(0)
if verdict != 'NOT-EQUIVALENT':
    sys.exit('trial_differences: verdict %s' % verdict)
diagnosis = report.get('diagnosis')
if not diagnosis or 'failing' not in diagnosis:
    sys.exit('trial_differences: the report has no diagnosis')
if diagnosis.get('undecided', 0):
    sys.exit('trial_differences: %d points undecided' % diagnosis['undecided'])

# Witnesses, from the diagnosis first and then the comparison
witnesses = {}
for point in report.get('comparison', {}).get('differences', []):
    witnesses[point['candidate']] = point.get('witness', {})
for point in diagnosis['failing']:
    witnesses[point['candidate']] = point.get('leaves', {})

# Every point, from the log
found = re.findall(r'Found difference for PO: (\S+) \(index (\d+)\)', open(log_path).read())
names = [name for name, _ in sorted(found, key=lambda item: int(item[1]))]
if len(set(names)) != diagnosis.get('failing_found'):
    sys.exit('trial_differences: the log names %d points of %s found'
             % (len(set(names)), diagnosis.get('failing_found')))

masters = {}
for master, instance in re.findall(r'^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\(', open(routed_path).read(), re.M):
    masters[instance.lstrip('\\')] = master

differences = []
unwitnessed = 0
for name in dict.fromkeys(names):
    if ':' in name:
        cell, kind = name.rsplit(':', 1)
        if kind == 'data':
            target = [cell, 'D']
        elif kind == 'input' and 'lgcp' in masters.get(cell, ''):
            target = [cell, 'GATE']
        else:
            sys.exit('trial_differences: point kind %s of %s is not known' % (kind, name))
    else:
        target = ['port', name]
    if name not in witnesses:
        unwitnessed += 1
    differences.append({'input': target, 'leaves': witnesses.get(name, {})})
json.dump(differences, open(out_path, 'w'), indent=1)
print('trial_differences: %d differing points, %d without a witness in the report' % (len(differences), unwitnessed))
