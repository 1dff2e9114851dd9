# ---------------------------------------------------------------------
# em.py    DC current density of the supply grid
# ---------------------------------------------------------------------

import collections
import csv
import glob
import math
import os
import re
import sys

import odb

BUCKET_UM = 20.0
SRAM_MASTERS = ("RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist",
                "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist")
COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


class CannotRun(Exception):
    pass


def verdict(ok, figure):
    print(figure)
    print("PASS" if ok else "FAIL")
    sys.exit(0 if ok else 1)


# =====================================================================
# Limits of the technology LEF
# =====================================================================

# DCCURRENTDENSITY AVERAGE is taken in mA per um of width on a routing
# layer and in mA per cut on a cut layer. A table form is not read.
def read_limits(tech_lef):
    limits = {}
    layer = None
    with open(tech_lef) as stream:
        for line in stream:
            words = line.split("#")[0].split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
                layer = None
            elif layer and words[:1] == ["DCCURRENTDENSITY"]:
                if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                    raise CannotRun(f"DCCURRENTDENSITY of {layer} is not a single value: {line.strip()}")
                limits[layer] = float(words[2])
    if not limits:
        raise CannotRun(f"no DCCURRENTDENSITY in {tech_lef}")
    return limits


# =====================================================================
# Conductors of a net
# =====================================================================

class Shapes:
    """Boxes of one net by layer, in buckets of BUCKET_UM."""

    def __init__(self, dbu):
        self.step = round(BUCKET_UM * dbu)
        self.buckets = collections.defaultdict(list)

    def add(self, layer, box, item):
        for bx in range(box[0] // self.step, box[2] // self.step + 1):
            for by in range(box[1] // self.step, box[3] // self.step + 1):
                self.buckets[layer, bx, by].append((box, item))

    def near(self, layer, points):
        """The item whose box lies nearest the points, within one bucket."""
        best = None
        for bx in range(min(p[0] for p in points) // self.step - 1, max(p[0] for p in points) // self.step + 2):
            for by in range(min(p[1] for p in points) // self.step - 1, max(p[1] for p in points) // self.step + 2):
                for box, item in self.buckets.get((layer, bx, by), ()):
                    distance = sum(math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))
                                   for x, y in points)
                    if distance <= self.step and (best is None or distance < best[0]):
                        best = (distance, item)
        return None if best is None else best[1]

    def at(self, layer, x, y):
        for box, item in self.buckets.get((layer, x // self.step, y // self.step), ()):
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                yield box, item


def net_shapes(block, net):
    dbu = block.getDbUnitsPerMicron()
    wires = Shapes(dbu)
    vias = Shapes(dbu)
    for swire in net.getSWires():
        for sbox in swire.getWires():
            box = (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                cuts = sum(1 for shape in via.getBoxes() if shape.getTechLayer().getType() == "CUT")
                cut_layer = next(shape.getTechLayer().getName() for shape in via.getBoxes()
                                 if shape.getTechLayer().getType() == "CUT")
                key = (via.getBottomLayer().getName(), via.getTopLayer().getName())
                vias.add(key, box, [cut_layer, cuts, 0.0, box])
                # The via's own metal carries current between its nodes.
                origin_x, origin_y = sbox.getViaXY()
                for shape in via.getBoxes():
                    if shape.getTechLayer().getType() == "ROUTING":
                        metal = (origin_x + shape.xMin(), origin_y + shape.yMin(),
                                 origin_x + shape.xMax(), origin_y + shape.yMax())
                        wires.add(shape.getTechLayer().getName(), metal,
                                  min(metal[2] - metal[0], metal[3] - metal[1]))
            else:
                wires.add(sbox.getTechLayer().getName(), box, min(box[2] - box[0], box[3] - box[1]))
    # Cell and SRAM supply pins carry current between the grid's nodes too.
    for iterm in net.getITerms():
        for layer, rect in iterm.getGeometries():
            box = (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
            wires.add(layer.getName(), box, min(box[2] - box[0], box[3] - box[1]))
    return wires, vias


# =====================================================================
# Segments
# =====================================================================

def check_net(block, limits, net_name, csv_file):
    net = block.findNet(net_name)
    if net is None or not net.isSpecial():
        raise CannotRun(f"{csv_file} names {net_name}, which is no supply net of the layout")
    dbu = block.getDbUnitsPerMicron()
    wires, vias = net_shapes(block, net)

    with open(csv_file, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != COLUMNS:
            raise CannotRun(f"{csv_file} has the columns {header}, not {COLUMNS}")
        segments = 0
        worst = {"wire": (0.0, "none"), "cut": (0.0, "none")}
        over = []
        for number, row in enumerate(reader, start=2):
            try:
                layer0, layer1 = row[0], row[3]
                x0, y0, x1, y1 = (round(float(value) * dbu) for value in (row[1], row[2], row[4], row[5]))
                milliamps = abs(float(row[6])) * 1e3
            except (IndexError, ValueError):
                raise CannotRun(f"{csv_file} line {number} does not read: {row}")
            segments += 1
            x, y = (x0 + x1) // 2, (y0 + y1) // 2
            if layer0 == layer1:
                if layer0 not in limits:
                    raise CannotRun(f"{layer0} has no current limit in the technology LEF")
                widths = [width for _, width in wires.at(layer0, x, y)]
                if not widths:
                    raise CannotRun(f"{csv_file} line {number}: no {net_name} shape on {layer0} under the segment")
                density = milliamps / (max(widths) / dbu)
                ratio = density / limits[layer0]
                where = f"{layer0} ({x / dbu:.2f}, {y / dbu:.2f}) {density:.3g} mA/um"
            else:
                # The solver joins the nodes nearest a via, which may lie a
                # few um outside it, and splits the via into several
                # resistors. Their currents are summed for each via before
                # the cut count.
                found = vias.near((layer0, layer1), ((x0, y0), (x1, y1)))
                if found is None:
                    raise CannotRun(f"{csv_file} line {number}: no {net_name} via from {layer0} to {layer1} near the segment")
                found[2] += milliamps
                continue
            if ratio > worst["wire"][0]:
                worst["wire"] = (ratio, where)
            if ratio > 1.0:
                over.append(where)

    seen = {}
    for bucket in vias.buckets.values():
        for _, item in bucket:
            seen[id(item)] = item
    for cut_layer, cuts, milliamps, box in seen.values():
        if milliamps == 0.0:
            continue
        if cut_layer not in limits:
            raise CannotRun(f"{cut_layer} has no current limit in the technology LEF")
        per_cut = milliamps / cuts
        ratio = per_cut / limits[cut_layer]
        where = (f"{cut_layer} ({(box[0] + box[2]) / 2 / dbu:.2f}, {(box[1] + box[3]) / 2 / dbu:.2f}) "
                 f"{per_cut:.3g} mA per cut of {cuts}")
        if ratio > worst["cut"][0]:
            worst["cut"] = (ratio, where)
        if ratio > 1.0:
            over.append(where)
    if segments == 0:
        raise CannotRun(f"{csv_file} holds no segments")
    return segments, worst, over


# =====================================================================
# Check
# =====================================================================

def main():
    level = os.environ.get("TARGET_LEVEL", "esp_engine")
    def_file = os.environ.get("EM_DEF", "")
    ir_dir = os.environ.get("EM_IR_DIR", "")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    tech_lef = os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef")
    lef_files = [tech_lef, os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    lef_files += [os.path.join(kit, "sg13g2_sram", "lef", f"{master}.lef") for master in SRAM_MASTERS]
    if level == "esp_cluster":
        views = os.environ.get("BLOCK_VIEWS_DIR", "build/layout")
        lef_files.append(os.path.join(views, "esp_engine", "esp_engine.lef"))

    csv_files = sorted(glob.glob(os.path.join(ir_dir, "*.current.csv"))) if ir_dir else []
    for name in lef_files + [def_file]:
        if not os.access(name, os.R_OK):
            verdict(False, f"em {level}: cannot read '{name}'")
    if not csv_files:
        verdict(False, f"em {level}: no *.current.csv in '{ir_dir}'")

    try:
        limits = read_limits(tech_lef)
        db = odb.dbDatabase.create()
        for lef in lef_files:
            odb.read_lef(db, lef)
        chip = odb.read_def(db.getTech(), def_file)
        if chip is None:
            raise CannotRun(f"{def_file} does not read")
        block = chip.getBlock()
        supplies = sorted(net.getName() for net in block.getNets()
                          if net.getSigType() in ("POWER", "GROUND") and net.getSWires())
        named = [re.sub(r"\.current\.csv$", "", os.path.basename(name)) for name in csv_files]
        if missing := [name for name in supplies if name not in named]:
            raise CannotRun(f"no current file for {', '.join(missing)} in {ir_dir}")
        results = {}
        for csv_file in csv_files:
            net_name = re.sub(r"\.current\.csv$", "", os.path.basename(csv_file))
            results[net_name] = check_net(block, limits, net_name, csv_file)
    except CannotRun as error:
        verdict(False, f"em {level}: {error}")

    parts = []
    over = []
    for net_name, (segments, worst, net_over) in results.items():
        parts.append(f"{net_name} {segments} segments, worst wire {100 * worst['wire'][0]:.1f}% of its limit at "
                     f"{worst['wire'][1]}, worst via {100 * worst['cut'][0]:.1f}% at {worst['cut'][1]}")
        over += [f"{net_name} {where}" for where in net_over]
    figure = f"em {level}: " + "; ".join(parts) + f"; {len(over)} over the limit"
    if over:
        figure += ": " + ", ".join(over[:5])
    verdict(not over, figure)


main()
