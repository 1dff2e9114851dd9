#!/usr/bin/env python3
# ---------------------------------------------------------------------
# spare_picture.py    Picture of a level's spare clusters
# ---------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from congestion_map import read_def, read_macro_sizes, write_png  # noqa: E402

WIDTH_PIXELS = 1400


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--clusters", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--exclude", action="append", default=[], help="x0,y0,x1,y1 in um")
    parser.add_argument("lefs", nargs="+")
    arguments = parser.parse_args()

    die, macros = read_def(arguments.def_file, read_macro_sizes(arguments.lefs))
    scale = WIDTH_PIXELS / (die[2] - die[0])
    width = WIDTH_PIXELS
    height = int(round((die[3] - die[1]) * scale))
    pixels = bytearray([255] * (width * height * 3))

    def fill(box, rgb):
        x0 = max(0, int((box[0] - die[0]) * scale))
        x1 = min(width, max(x0 + 1, int((box[2] - die[0]) * scale)))
        y0 = max(0, int((die[3] - box[3]) * scale))
        y1 = min(height, max(y0 + 1, int((die[3] - box[1]) * scale)))
        for row in range(y0, y1):
            start = (row * width + x0) * 3
            pixels[start:start + (x1 - x0) * 3] = bytes(rgb) * (x1 - x0)

    # Macros grey, excluded boxes green, each spare red and each tie cell
    # blue, and a black cross on each cluster's centre
    for box in macros:
        fill(box, (200, 200, 210))
    for text in arguments.exclude:
        fill([float(value) for value in text.split(",")], (170, 210, 170))
    spares = 0
    with open(arguments.def_file) as handle:
        for line in handle:
            match = re.match(r"\s*- (spare_\S+) (\S+) .*\( (\d+) (\d+) \)", line)
            if match:
                x, y = int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0
                colour = (40, 60, 220) if "_tie_" in match.group(1) else (220, 30, 30)
                size = 1.5 / scale
                fill((x - size, y - size, x + size, y + size), colour)
                spares += 1
    clusters = 0
    with open(arguments.clusters) as handle:
        for line in handle:
            words = line.split()
            if not words or not words[0].isdigit():
                continue
            x, y = float(words[1]), float(words[2])
            arm = 6 / scale
            thick = 1 / scale
            fill((x - arm, y - thick, x + arm, y + thick), (0, 0, 0))
            fill((x - thick, y - arm, x + thick, y + arm), (0, 0, 0))
            clusters += 1
    write_png(arguments.png, pixels, width, height)
    print(f"spare_picture: {spares} spare and tie cells in {clusters} clusters, {arguments.png}")


if __name__ == "__main__":
    main()
