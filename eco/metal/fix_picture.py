# ---------------------------------------------------------------------
# fix_picture.py    Picture of the metal fix in the engine
# ---------------------------------------------------------------------

"""Draws the engine with its SRAMs in grey, every spare in light red, the
spares that the fix uses in dark red, and a line from each used spare to
every cell on the nets that it connects, blue for the fix of D4 and green
for that of D5."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'flow', 'common'))
from congestion_map import read_def, read_macro_sizes, write_png  # noqa: E402
from metal_patch import read_positions, read_spares  # noqa: E402

WIDTH_PIXELS = 1400
COLOURS = {'D4': (40, 80, 220), 'D5': (20, 150, 60)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_path', required=True, help='the fixed engine')
    parser.add_argument('--edits', required=True, help="the fix's edit list")
    parser.add_argument('--patch', required=True, help="the fix's report")
    parser.add_argument('--spares', required=True)
    parser.add_argument('--png', required=True)
    parser.add_argument('lefs', nargs='+')
    args = parser.parse_args()

    die, macros = read_def(args.def_path, read_macro_sizes(args.lefs))
    positions = read_positions(args.def_path)
    spares = read_spares(args.spares)
    scale = WIDTH_PIXELS / (die[2] - die[0])
    width = WIDTH_PIXELS
    height = int(round((die[3] - die[1]) * scale))
    pixels = bytearray([255] * (width * height * 3))

    def point(x, y):
        return int((x - die[0]) * scale), int((die[3] - y) * scale)

    def fill(box, rgb):
        x0, y1 = point(box[0], box[1])
        x1, y0 = point(box[2], box[3])
        for row in range(max(0, y0), min(height, max(y0 + 1, y1))):
            for column in range(max(0, x0), min(width, max(x0 + 1, x1))):
                pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(rgb)

    def line(start, end, rgb):
        (x0, y0), (x1, y1) = point(*start), point(*end)
        steps = max(abs(x1 - x0), abs(y1 - y0), 1)
        for step in range(steps + 1):
            x = x0 + (x1 - x0) * step // steps
            y = y0 + (y1 - y0) * step // steps
            if 0 <= x < width and 0 <= y < height:
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(rgb)

    for macro in macros:
        fill(macro[:4], (190, 190, 190))
    for spare in spares.values():
        fill((spare['x'], spare['y'], spare['x'] + 2.5, spare['y'] + 3.78), (245, 170, 170))

    fixes = {}
    for text in open(args.patch):
        words = text.split()
        if len(words) > 3 and words[0] in COLOURS and words[2] in spares:
            fixes[words[2]] = words[0]
    # Every cell on the nets that the edits name, from the fixed DEF
    edited = {text.split()[3] for text in open(args.edits) if text.strip()}
    nets = {}
    definition = open(args.def_path).read()
    section = definition[definition.index('\nNETS '):definition.index('END NETS')]
    for entry in section.split('\n    - ')[1:]:
        name = entry.split()[0].replace('\\', '')
        if name in edited:
            connections = entry.split('+')[0]
            nets[name] = {cell.replace('\\', '') for cell, _ in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', connections)}
    for spare, fix in fixes.items():
        start = (spares[spare]['x'], spares[spare]['y'])
        for cells in nets.values():
            if spare not in cells:
                continue
            for cell in cells:
                if cell != spare and cell in positions:
                    line(start, positions[cell], COLOURS[fix])
    for spare in fixes:
        x, y = spares[spare]['x'], spares[spare]['y']
        fill((x - 4, y - 4, x + 6, y + 8), (170, 0, 0))
    write_png(args.png, pixels, width, height)
    print('fix_picture: %d spares of the fix drawn' % len(fixes))


if __name__ == '__main__':
    main()
