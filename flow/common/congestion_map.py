#!/usr/bin/env python3
# ---------------------------------------------------------------------
# congestion_map.py    Picture of global-route overflow
# ---------------------------------------------------------------------

import argparse
import re
import struct
import sys
import zlib

WIDTH_PIXELS = 1400


def read_macro_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        name = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and len(words) >= 3 and words[0] == "CLASS" and words[1] != "BLOCK":
                    sizes.pop(name, None)
                    name = None
    return sizes


def read_def(def_file, sizes):
    units = 1000.0
    die = None
    macros = []
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:FIXED|PLACED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_file) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = float(match.group(1))
    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not match:
        sys.exit("congestion_map: no DIEAREA in " + def_file)
    die = [int(value) / units for value in match.groups()]
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    for statement in text[start:end].split(";"):
        match = component.search(statement.replace("\n", " "))
        if not match or match.group(2) not in sizes:
            continue
        width, height = sizes[match.group(2)]
        if match.group(5) in ("W", "E", "FW", "FE"):
            width, height = height, width
        x = int(match.group(3)) / units
        y = int(match.group(4)) / units
        macros.append((x, y, x + width, y + height))
    return die, macros


def read_overflow(report_file):
    cells = []
    congestion = None
    box = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)")
    with open(report_file) as handle:
        for line in handle:
            if "congestion:" in line:
                congestion = int(line.rsplit("congestion:", 1)[1].split()[0])
            match = box.search(line)
            if match and congestion is not None:
                cells.append(tuple(float(value) for value in match.groups()) + (congestion,))
                congestion = None
    return cells


def colour(overflow, worst):
    # Yellow for one track over, through orange to dark red at the worst
    share = min(1.0, overflow / max(1.0, worst))
    return (255, int(220 * (1.0 - share)), 0) if share < 0.5 else (int(255 - 120 * (share - 0.5) * 2), int(220 * (1.0 - share)), 0)


def write_png(file_name, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(file_name, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--keepout", type=float, nargs=4, default=None)
    parser.add_argument("lefs", nargs="+")
    arguments = parser.parse_args()

    die, macros = read_def(arguments.def_file, read_macro_sizes(arguments.lefs))
    cells = read_overflow(arguments.report)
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

    for box in macros:
        fill(box, (200, 200, 210))
    if arguments.keepout:
        fill(arguments.keepout, (150, 190, 150))
    worst = max([cell[4] for cell in cells], default=1)
    for cell in sorted(cells, key=lambda cell: cell[4]):
        fill(cell[:4], colour(cell[4], worst))
    write_png(arguments.png, pixels, width, height)
    print(f"congestion_map: {len(cells)} gcells over capacity, worst {worst} tracks, {arguments.png}")


if __name__ == "__main__":
    main()
