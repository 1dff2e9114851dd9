# ---------------------------------------------------------------------
# mask_layers.py    Layers that differ between two GDS files
# ---------------------------------------------------------------------

"""Compares two GDS files of one cell layer by layer with an XOR of the
merged shapes, kept hierarchical, and writes each layer that differs with
its changed area. The layer names are those of the kit's layer properties.
The comparison fails when any layer other than the metals, the vias and
the passivation differs, since a metal-only revision keeps every base
mask."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Masks that a metal-only revision may change: the routing metals, the
# cuts between them and the pad openings.
METAL_MASKS = re.compile(r'^(Metal[1-5]|Via[1-4]|TopMetal[12]|TopVia[12]|Passiv)$')


def layer_names(path):
    names = {}
    for properties in ElementTree.parse(path).getroot().iter('properties'):
        source = properties.findtext('source') or ''
        name = properties.findtext('name') or ''
        match = re.match(r'\s*(\d+)/(\d+)', source)
        if match and name:
            names[(int(match.group(1)), int(match.group(2)))] = name
    return names


def layers(layout):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found[(info.layer, info.datatype)] = index
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--layers', required=True, help="the kit's layer properties (.lyp)")
    parser.add_argument('--out', required=True)
    parser.add_argument('--threads', type=int, default=4)
    args = parser.parse_args()

    names = layer_names(args.layers)
    old = db.Layout()
    old.read(args.old)
    new = db.Layout()
    new.read(args.new)
    if abs(old.dbu - new.dbu) > 1e-12:
        sys.exit('mask_layers: the files have different database units')
    old_top = old.cell(args.top)
    new_top = new.cell(args.top)
    if old_top is None or new_top is None:
        sys.exit('mask_layers: no cell %s in both files' % args.top)

    store = db.DeepShapeStore()
    store.threads = args.threads
    old_layers = layers(old)
    new_layers = layers(new)
    rows = []
    for key in sorted(set(old_layers) | set(new_layers)):
        old_region = db.Region(old_top.begin_shapes_rec(old_layers[key]), store) if key in old_layers else db.Region()
        new_region = db.Region(new_top.begin_shapes_rec(new_layers[key]), store) if key in new_layers else db.Region()
        difference = old_region ^ new_region
        area = difference.area() * old.dbu * old.dbu
        if not difference.is_empty():
            rows.append((key, names.get(key, 'unnamed'), area, difference.count()))

    base = [row for row in rows if not METAL_MASKS.match(row[1].split('.')[0])]
    with open(args.out, 'w') as out:
        out.write('# Layers of %s that differ from %s, by an XOR of the merged shapes\n' % (args.new, args.old))
        out.write('%-10s %-22s %16s %10s\n' % ('layer', 'name', 'changed um2', 'polygons'))
        for (layer, datatype), name, area, count in rows:
            out.write('%-10s %-22s %16.3f %10d\n' % ('%d/%d' % (layer, datatype), name, area, count))
        masks = sorted({row[1].split('.')[0] for row in rows})
        out.write('masks that differ: %s\n' % (' '.join(masks) if masks else 'none'))
        out.write('base layers that differ: %s\n' % (' '.join(row[1] for row in base) if base else 'none'))
    print('mask_layers: %d layers differ, masks %s' % (len(rows), ' '.join(sorted({row[1].split('.')[0] for row in rows}))))
    if base:
        sys.exit('mask_layers: base layers differ: %s' % ' '.join(row[1] for row in base))


if __name__ == '__main__':
    main()
