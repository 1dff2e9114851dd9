#!/usr/bin/env python3
# ---------------------------------------------------------------------
# spare_plan.py    Spare-cell clusters in a routed level's fill
# ---------------------------------------------------------------------

import argparse
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from congestion_map import read_macro_sizes  # noqa: E402

SITE_WIDTH = 480
TIE_FANOUT = 8
TIE_LOW = ("sg13g2_tielo", "L_LO")
TIE_HIGH = ("sg13g2_tiehi", "L_HI")
FLOP_HIGH_PINS = {"RESET_B"}


# =====================================================================
# Views
# =====================================================================

def read_cell_lef(path):
    widths = {}
    inputs = defaultdict(list)
    macro = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
            elif macro and words[0] == "SIZE":
                widths[macro] = round(float(words[1]) * 1000)
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION" and words[1] == "INPUT":
                inputs[macro].append(pin)
    return widths, inputs


def read_def(path):
    design = {"rows": [], "cells": [], "die": None}
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif line.startswith("ROW "):
                words = line.split()
                design["rows"].append({"x": int(words[3]), "y": int(words[4]), "orient": words[5],
                                       "sites": int(words[7])})
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("END COMPONENTS"):
                section = None
            elif section == "components":
                match = re.match(r"\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    name, master, status, x, y, orient = match.groups()
                    design["cells"].append((name, master, int(x), int(y), orient))
    return design


# =====================================================================
# Free sites: runs of fill cells in each row
# =====================================================================

def fill_runs(design, widths, blocked):
    rows = {row["y"]: row for row in design["rows"]}
    by_row = defaultdict(list)
    for name, master, x, y, orient in design["cells"]:
        if master.startswith("sg13g2_fill_"):
            by_row[y].append((x, x + widths[master], name))
    runs = []
    for y, fills in by_row.items():
        if y not in rows:
            continue
        fills.sort()
        current = None
        for x0, x1, name in fills:
            if any(box_overlaps(box, (x0, y, x1, y + 3780)) for box in blocked):
                if current:
                    runs.append(current)
                current = None
                continue
            if current and current["x1"] == x0:
                current["x1"] = x1
                current["fills"].append((x0, x1, name))
            else:
                if current:
                    runs.append(current)
                current = {"y": y, "orient": rows[y]["orient"], "x0": x0, "x1": x1, "fills": [(x0, x1, name)]}
        if current:
            runs.append(current)
    return runs


def box_overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def take_site(runs, width, target_x, target_y, radius):
    best = None
    for index, run in enumerate(runs):
        if run["x1"] - run["x0"] < width:
            continue
        y_centre = run["y"] + 1890
        if abs(y_centre - target_y) > radius:
            continue
        x = target_x - width // 2
        x = max(run["x0"], min(run["x1"] - width, x))
        x = run["x0"] + int((x - run["x0"]) // SITE_WIDTH) * SITE_WIDTH
        cost = math.hypot(x + width / 2 - target_x, y_centre - target_y)
        if cost <= radius and (best is None or cost < best[0]):
            best = (cost, index, x)
    if best is None:
        return None
    cost, index, x = best
    run = runs.pop(index)
    if x > run["x0"]:
        runs.append(dict(run, x1=x))
    if x + width < run["x1"]:
        runs.append(dict(run, x0=x + width))
    return run, x


def freest_point(runs, x, y, shift, window):
    """The point within shift of (x, y) with the most fill around it"""
    step = 10000
    near = [run for run in runs if abs(run["y"] + 1890 - y) <= shift + window]
    best = (-1.0, x, y)
    for dx in range(-int(shift), int(shift) + 1, step):
        for dy in range(-int(shift), int(shift) + 1, step):
            if math.hypot(dx, dy) > shift:
                continue
            px, py = x + dx, y + dy
            free = 0.0
            for run in near:
                if abs(run["y"] + 1890 - py) > window:
                    continue
                low = max(run["x0"], px - window)
                high = min(run["x1"], px + window)
                if high - low >= 1920:
                    free += high - low
            if free > best[0]:
                best = (free, px, py)
    return best[1], best[2]


# =====================================================================
# Plan
# =====================================================================

def parse_mix(text):
    mix = []
    for item in text.split(","):
        master, count = item.split(":")
        mix.append((master, int(count)))
    return mix


def grid_points(regions, logic, blocked, min_logic):
    """Cluster points: a regular grid in each region, at the centre of the
    logic in each cell of the grid"""
    points = []
    for region in regions:
        box_text, columns, rows = region.split(":")
        x0, y0, x1, y1 = (round(float(value) * 1000) for value in box_text.split(","))
        columns, rows = int(columns), int(rows)
        step_x = (x1 - x0) / columns
        step_y = (y1 - y0) / rows
        for row in range(rows):
            for column in range(columns):
                cell_box = (x0 + column * step_x, y0 + row * step_y,
                            x0 + (column + 1) * step_x, y0 + (row + 1) * step_y)
                members = [p for p in logic
                           if cell_box[0] <= p[0] < cell_box[2] and cell_box[1] <= p[1] < cell_box[3]]
                if len(members) < min_logic:
                    continue
                x = sum(p[0] for p in members) / len(members)
                y = sum(p[1] for p in members) / len(members)
                if any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in blocked):
                    continue
                points.append((x, y))
    return points


def place_cell(runs, removed, master, width, x, y, radius):
    site = take_site(runs, width, x, y, radius)
    if site is None:
        return None
    run, left = site
    for fill_x0, fill_x1, fill in run["fills"]:
        if fill_x0 < left + width and left < fill_x1:
            removed.add(fill)
    return (master, left, run["y"], run["orient"])


def place_near(runs, removed, master, width, x, y, radius):
    """A cell near a point; a crowded corner lets it stand up to three
    times the radius off"""
    for factor in (1, 2, 3):
        placed = place_cell(runs, removed, master, width, x, y, factor * radius)
        if placed is not None:
            return placed
    return None


def plan_level(args):
    widths, inputs = read_cell_lef(args.lef)
    design = read_def(args.def_file)
    dbu = 1000
    blocked = [tuple(round(float(value) * dbu) for value in box.split(",")) for box in args.exclude]
    for name, master, x, y, orient in design["cells"]:
        size = args.macro_size.get(master)
        if size and args.macro_halo is not None:
            width, height = size
            if orient in ("E", "W", "FE", "FW", "R90", "R270"):
                width, height = height, width
            halo = round(args.macro_halo * dbu)
            blocked.append((x - halo, y - halo, x + width + halo, y + height + halo))
    runs = fill_runs(design, widths, blocked)

    logic = [(x + widths[master] / 2, y + 1890) for name, master, x, y, orient in design["cells"]
             if master in widths and not master.startswith("sg13g2_fill_")]
    points = grid_points(args.region, logic, blocked, args.min_logic)

    mix = parse_mix(args.mix)
    flop = mix[0][0]
    gates = sorted([master for master, count in mix[1:] for _ in range(count)], key=lambda m: -widths[m])
    radius = args.radius * dbu
    removed = set()
    clusters = []

    # Flip-flops first, since few runs of fill are long enough for one. A
    # cluster centres on the point with the most fill near its grid point,
    # and its flip-flop may stand further off than its gates.
    for number, (gx, gy) in enumerate(points):
        gx, gy = freest_point(runs, gx, gy, args.shift * dbu, radius / 2)
        cluster = {"number": number, "grid": (gx, gy), "cells": [], "nets": [], "missing": []}
        for copy in range(mix[0][1]):
            placed = place_cell(runs, removed, flop, widths[flop], gx, gy, args.anchor_radius * dbu)
            if placed is None:
                cluster["missing"].append(flop)
                print(f"spare_plan: cluster {number} has no room for {flop} within "
                      f"{args.anchor_radius:.0f} um of ({gx / dbu:.1f}, {gy / dbu:.1f})")
                continue
            cluster["cells"].append((f"{args.prefix}_{number:02d}_{len(cluster['cells']):02d}",) + placed)
        clusters.append(cluster)

    # Gates round each cluster's point
    for cluster in clusters:
        gx, gy = cluster["grid"]
        for master in gates:
            placed = place_near(runs, removed, master, widths[master], gx, gy, radius)
            if placed is None:
                cluster["missing"].append(master)
                print(f"spare_plan: cluster {cluster['number']} has no room for {master} within "
                      f"{3 * args.radius:.0f} um of ({gx / dbu:.1f}, {gy / dbu:.1f})")
                continue
            cluster["cells"].append((f"{args.prefix}_{cluster['number']:02d}_{len(cluster['cells']):02d}",) + placed)
        cells = cluster["cells"]
        if not cells:
            sys.exit(f"spare_plan: cluster {cluster['number']} has no cell")
        cx = sum(c[2] + widths[c[1]] / 2 for c in cells) / len(cells)
        cy = sum(c[3] + 1890 for c in cells) / len(cells)
        cluster["centre"] = (cx, cy)
        cluster["spread"] = max(math.hypot(c[2] + widths[c[1]] / 2 - cx, c[3] + 1890 - cy) for c in cells)

    # Ties: every input of a spare goes low through a tie cell of the kit,
    # but a flip-flop's reset, which goes high. No tie cell drives more than
    # the library's fanout.
    for cluster in clusters:
        number = cluster["number"]
        low = []
        high = []
        for name, master, x, y, orient in cluster["cells"]:
            for pin in inputs[master]:
                (high if pin in FLOP_HIGH_PINS else low).append((name, pin, x, y))
        cluster["ties"] = []
        for level, pins, (tie_master, tie_pin) in (("low", low, TIE_LOW), ("high", high, TIE_HIGH)):
            pins.sort(key=lambda p: (p[3], p[2]))
            for group in range(0, len(pins), TIE_FANOUT):
                loads = pins[group:group + TIE_FANOUT]
                tx = sum(p[2] for p in loads) / len(loads)
                ty = sum(p[3] + 1890 for p in loads) / len(loads)
                placed = place_near(runs, removed, tie_master, widths[tie_master], tx, ty, radius)
                if placed is None:
                    sys.exit(f"spare_plan: no room for a tie cell near ({tx / dbu:.1f}, {ty / dbu:.1f})")
                # A net and a cell of one name stop some netlist readers
                name = f"{args.prefix}_{number:02d}_tie_{level}_{group // TIE_FANOUT}"
                net = f"{args.prefix}_{number:02d}_{level}_{group // TIE_FANOUT}"
                cluster["ties"].append((name,) + placed)
                cluster["nets"].append((net, name, tie_pin, [(p[0], p[1]) for p in loads]))

    # Reach: distance of every logic cell to the nearest cluster centre
    worst = 0.0
    beyond = 0
    for x, y in logic:
        nearest = min(math.hypot(x - c["centre"][0], y - c["centre"][1]) for c in clusters)
        worst = max(worst, nearest)
        if nearest > args.reach * dbu:
            beyond += 1
    # Reach of each function: the Manhattan distance, as a route runs, from
    # every logic cell to the nearest spare of that master
    by_master = defaultdict(list)
    for cluster in clusters:
        for name, master, x, y, orient in cluster["cells"]:
            by_master[master].append((x + widths[master] / 2, y + 1890))
    functions = []
    for master in sorted(by_master):
        points = sorted(by_master[master])
        far = 0.0
        count = 0
        for x, y in logic:
            nearest = min(abs(x - px) + abs(y - py) for px, py in points)
            far = max(far, nearest)
            count += nearest > args.reach * dbu
        functions.append((master, len(points), far / dbu, count))
    return design, clusters, sorted(removed), widths, (worst / dbu, beyond, len(logic), functions)


# =====================================================================
# Nets of the start layout with wires over the planned sites
# =====================================================================

def crossing_nets(def_path, boxes):
    """Signal nets whose routed wires pass over a planned cell, which the
    router may move to reach the new pins"""
    index = defaultdict(list)
    for box in boxes:
        for gx in range(box[0] // 10000, box[2] // 10000 + 1):
            for gy in range(box[1] // 10000, box[3] // 10000 + 1):
                index[(gx, gy)].append(box)

    def over_a_site(x0, y0, x1, y1):
        xa, xb, ya, yb = min(x0, x1), max(x0, x1), min(y0, y1), max(y0, y1)
        for gx in range(xa // 10000, xb // 10000 + 1):
            for gy in range(ya // 10000, yb // 10000 + 1):
                for box in index.get((gx, gy), ()):
                    if xa <= box[2] and box[0] <= xb and ya <= box[3] and box[1] <= yb:
                        return True
        return False

    count = 0
    section = False
    crossing = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                section = True
                continue
            if line.startswith("END NETS"):
                break
            if not section:
                continue
            if line.lstrip().startswith("- "):
                count += crossing
                crossing = False
            if crossing:
                continue
            # Only wires on the cells' own layers, Metal1 and Metal2, and
            # the vias between them, stand in a new cell's way.
            line = re.sub(r"RECT\s*\([^)]*\)", "", line)
            layer = re.search(r"(?:ROUTED|FIXED|NEW)\s+(\S+)", line)
            if not layer or layer.group(1) not in ("Metal1", "Metal2"):
                continue
            previous = None
            for match in re.finditer(r"\(\s*([-\d*]+)\s+([-\d*]+)[^)]*\)", line):
                x_text, y_text = match.group(1), match.group(2)
                x = previous[0] if x_text == "*" else int(x_text)
                y = previous[1] if y_text == "*" else int(y_text)
                if over_a_site(*(previous or (x, y)), x, y):
                    crossing = True
                    break
                previous = (x, y)
    return count + crossing


# =====================================================================
# Placements of a block in its top
# =====================================================================

def block_placements(top_def, block):
    placements = []
    for name, master, x, y, orient in read_def(top_def)["cells"]:
        if master == block:
            placements.append((name, x, y, orient))
    return sorted(placements)


def to_top(point, placement, die):
    name, x0, y0, orient = placement
    x, y = point
    width, height = die[2] - die[0], die[3] - die[1]
    if orient == "N":
        return x0 + x, y0 + y
    if orient == "FS":
        return x0 + x, y0 + height - y
    if orient == "FN":
        return x0 + width - x, y0 + y
    if orient == "S":
        return x0 + width - x, y0 + height - y
    sys.exit(f"spare_plan: placement {name} turned {orient}")


# =====================================================================
# Output
# =====================================================================

def write_outputs(args, design, clusters, removed, widths, reach):
    dbu = 1000
    with open(args.plan, "w") as out:
        for name in removed:
            out.write(f"remove {name}\n")
        for cluster in clusters:
            for name, master, x, y, orient in cluster["cells"] + cluster["ties"]:
                out.write(f"cell {name} {master} {x} {y} {orient}\n")
            for net, driver, pin, loads in cluster["nets"]:
                out.write(f"net {net} {driver} {pin} " + " ".join(f"{i} {p}" for i, p in loads) + "\n")

    placements = block_placements(args.top_def, args.block) if args.top_def else []
    boxes = [(x, y, x + widths[master], y + 3780) for cluster in clusters
             for name, master, x, y, orient in cluster["cells"] + cluster["ties"]]
    crossing = crossing_nets(args.def_file, boxes)
    spares = sum(len(c["cells"]) for c in clusters)
    ties = sum(len(c["ties"]) for c in clusters)
    with open(args.list, "w") as out:
        out.write(f"# Spare cells of {args.block or 'the level'}, written by flow/common/spare_plan.py\n")
        out.write(f"# from {args.def_file}; coordinates in um, lower-left corner of each cell\n")
        out.write(f"# {len(clusters)} clusters, {spares} spares, {ties} tie cells, {len(removed)} fill cells replaced\n")
        out.write(f"# {crossing} nets of the start layout have wires over the planned sites\n")
        out.write(f"# reach of each master, as a route runs (Manhattan), from the {reach[2]} logic cells:\n")
        for master, count, far, beyond in reach[3]:
            out.write(f"#   {master:<18} {count:>4} spares, worst {far:7.1f} um, "
                      f"{beyond:>6} cells ({100.0 * beyond / reach[2]:4.1f}%) beyond {args.reach:.0f} um\n")
        out.write(f"# reach: worst {reach[0]:.1f} um from a logic cell to a cluster centre, "
                  f"{reach[1]} of {reach[2]} cells beyond {args.reach:.0f} um\n")
        header = f"{'cluster':<8} {'cell':<22} {'master':<18} {'x':>9} {'y':>9} {'orient':<6}"
        for placement in placements:
            header += f" {placement[0] + ' x':>12} {placement[0] + ' y':>12} {'orient':<6}"
        out.write(header + "\n")
        flipped = {"N": "FS", "FS": "N", "FN": "S", "S": "FN"}
        for cluster in clusters:
            for name, master, x, y, orient in cluster["cells"] + cluster["ties"]:
                line = (f"{cluster['number']:<8} {name:<22} {master:<18} {x / dbu:>9.2f} {y / dbu:>9.2f} "
                        f"{orient:<6}")
                for placement in placements:
                    # The corner of the cell nearest the block's origin
                    # once placed; a mirrored block flips the cell's row.
                    corner = to_top((x, y), placement, design["die"])
                    if placement[3] in ("FS", "S"):
                        corner = (corner[0], corner[1] - 3780)
                    if placement[3] in ("FN", "S"):
                        corner = (corner[0] - widths[master], corner[1])
                    placed = flipped[orient] if placement[3] in ("FS", "S") else orient
                    line += f" {corner[0] / dbu:>12.2f} {corner[1] / dbu:>12.2f} {placed:<6}"
                out.write(line + "\n")

    # Distance from each cluster's centre to the nearest spare flip-flop
    flops = [(c[2] + widths[c[1]] / 2, c[3] + 1890) for cluster in clusters for c in cluster["cells"]
             if c[1] == args.mix.split(":")[0]]

    def nearest_flop(cluster):
        cx, cy = cluster["centre"]
        return min(math.hypot(fx - cx, fy - cy) for fx, fy in flops) if flops else float("inf")

    with open(args.clusters, "w") as out:
        out.write(f"# Spare clusters of {args.block or 'the level'}, written by flow/common/spare_plan.py\n")
        header = f"{'cluster':<8} {'x':>9} {'y':>9} {'spares':>6} {'ties':>5} {'spread':>6} {'flop':>6} {'missing':<24}"
        for placement in placements:
            header += f" {placement[0] + ' x':>12} {placement[0] + ' y':>12}"
        out.write(header + "\n")
        for cluster in clusters:
            cx, cy = cluster["centre"]
            line = (f"{cluster['number']:<8} {cx / dbu:>9.1f} {cy / dbu:>9.1f} {len(cluster['cells']):>6} "
                    f"{len(cluster['ties']):>5} {cluster['spread'] / dbu:>6.1f} {nearest_flop(cluster) / dbu:>6.1f} "
                    f"{','.join(m.replace('sg13g2_', '') for m in cluster['missing']) or '-':<24}")
            for placement in placements:
                tx, ty = to_top((cx, cy), placement, design["die"])
                line += f" {tx / dbu:>12.1f} {ty / dbu:>12.1f}"
            out.write(line + "\n")
    print(f"spare_plan: {len(clusters)} clusters, {spares} spares, {ties} tie cells, "
          f"{len(removed)} fill cells replaced, {crossing} nets over the sites, worst reach {reach[0]:.1f} um, "
          f"{reach[1]} cells beyond {args.reach:.0f} um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--macro-halo", type=float)
    parser.add_argument("--exclude", action="append", default=[], help="x0,y0,x1,y1 in um")
    parser.add_argument("--region", action="append", required=True, help="x0,y0,x1,y1:columns:rows in um")
    parser.add_argument("--radius", type=float, required=True)
    parser.add_argument("--anchor-radius", type=float, required=True)
    parser.add_argument("--shift", type=float, default=0.0)
    parser.add_argument("--reach", type=float, default=100.0)
    parser.add_argument("--reach-limit", type=float, required=True)
    parser.add_argument("--min-logic", type=int, default=50)
    parser.add_argument("--mix", required=True)
    parser.add_argument("--prefix", default="spare")
    parser.add_argument("--block")
    parser.add_argument("--top-def")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("--clusters", required=True)
    args = parser.parse_args()
    args.macro_size = {name: (round(width * 1000), round(height * 1000))
                       for name, (width, height) in read_macro_sizes(args.macro_lef).items()}
    design, clusters, removed, widths, reach = plan_level(args)
    write_outputs(args, design, clusters, removed, widths, reach)
    if reach[0] > args.reach_limit:
        sys.exit(f"spare_plan: a logic cell lies {reach[0]:.1f} um from the nearest cluster, "
                 f"beyond the limit of {args.reach_limit:.0f} um")


if __name__ == "__main__":
    main()
