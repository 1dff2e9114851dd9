# ---------------------------------------------------------------------
# check_views.py    Presence and names of every hand-off view
# ---------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db

ENGINE = "esp_engine"
CLUSTER = "esp_cluster"
ENGINE_SRAMS = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]
TOP_SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]
ENGINE_COUNT = 4
CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift"]
FLAT_CORNERS = ["slow", "fast"]


class Check:
    def __init__(self, root, substitutes):
        self.root = root
        self.substitutes = substitutes
        self.passed = 0
        self.failed = 0

    def report(self, name, ok, label):
        note = f" [read from {self.substitutes[name]}]" if name in self.substitutes else ""
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {label}{note}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    # A missing or empty file fails once, and its other items are not read.
    def path(self, name):
        path = self.substitutes.get(name, os.path.join(self.root, name))
        present = os.path.isfile(path) and os.path.getsize(path) > 0
        self.report(name, present, "present and not empty")
        return path if present else None

    def text(self, name, items, head_lines=None):
        path = self.path(name)
        if path is None:
            return
        with open(path, errors="replace") as handle:
            if head_lines is None:
                text = handle.read()
            else:
                text = "".join(handle.readline() for _ in range(head_lines))
        for label, pattern, wanted in items:
            found = re.search(pattern, text, re.MULTILINE) is not None
            self.report(name, found == wanted, label)

    def count(self, name, label, pattern, wanted):
        path = self.path(name)
        if path is None:
            return
        with open(path, errors="replace") as handle:
            found = len(re.findall(pattern, handle.read(), re.MULTILINE))
        self.report(name, found == wanted, f"{label} ({found})")

    def gds(self, name, top_name, filled, emptied=(), absent=(), placements=None):
        path = self.path(name)
        if path is None:
            return
        layout = db.Layout()
        layout.read(path)
        tops = [cell.name for cell in layout.top_cells()]
        self.report(name, tops == [top_name], f"top cell {top_name} (found {', '.join(tops) or 'none'})")
        for cell_name in filled:
            cell = layout.cell(cell_name)
            self.report(name, cell is not None and not cell.is_empty(), f"cell {cell_name} with its layout")
        for cell_name in emptied:
            cell = layout.cell(cell_name)
            self.report(name, cell is not None and cell.is_empty(), f"cell {cell_name} present and empty")
        for cell_name in absent:
            self.report(name, layout.cell(cell_name) is None, f"no cell {cell_name}")
        if placements is not None:
            block_name, wanted = placements
            top = layout.cell(top_name)
            block = layout.cell(block_name)
            found = 0
            if top is not None and block is not None:
                found = sum(1 for instance in top.each_inst() if instance.cell_index == block.cell_index())
            self.report(name, found == wanted, f"{wanted} placements of {block_name} ({found})")


def sdc_items():
    return [
        ("create_clock", r"^create_clock\b", True),
        ("no source", r"^\s*source\b", False),
        ("no clock arrival procedures", r"\b(at_mean_arrival|mean_clock_arrival)\b", False),
        ("port delays with a reference pin", r"^set_input_delay\b.*-reference_pin", True),
    ]


def liberty_items(design, corner):
    return [
        (f"library {design}_{corner}", rf'^\s*library\s*\(\s*"?{design}_{corner}"?\s*\)', True),
        (f"cell({design})", rf'\bcell\s*\(\s*"?{design}"?\s*\)', True),
    ]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("root", help="hand-off folder")
    parser.add_argument("--substitute", action="append", default=[], metavar="NAME=FILE",
                        help="read FILE in place of the view NAME (a path below the root)")
    arguments = parser.parse_args()
    substitutes = {}
    for pair in arguments.substitute:
        name, separator, file_name = pair.partition("=")
        if not separator or not file_name:
            sys.exit(f"check_views: unparsed substitute '{pair}'")
        substitutes[name] = file_name
    check = Check(arguments.root, substitutes)

    # Engine
    check.gds(f"{ENGINE}/{ENGINE}.gds", ENGINE, ENGINE_SRAMS)
    check.text(f"{ENGINE}/{ENGINE}.lef", [(f"MACRO {ENGINE}", rf"^MACRO {ENGINE}\s*$", True),
                                          ("END LIBRARY", r"^END LIBRARY\s*$", True)])
    for corner in CORNERS:
        check.text(f"{ENGINE}/{ENGINE}_{corner}.lib", liberty_items(ENGINE, corner))
    check.text(f"{ENGINE}/{ENGINE}.v", [(f"module {ENGINE}", rf"^module {ENGINE}\b", True)])
    for corner in CORNERS:
        check.text(f"{ENGINE}/{ENGINE}_{corner}.spef", [(f'*DESIGN "{ENGINE}"', rf'^\*DESIGN "{ENGINE}"', True)],
                   head_lines=20)
    for mode in MODES:
        check.text(f"{ENGINE}/{ENGINE}.{mode}.sdc", sdc_items())

    # Cluster
    check.gds(f"{CLUSTER}/{CLUSTER}.gds", CLUSTER, [ENGINE] + TOP_SRAMS + ENGINE_SRAMS,
              placements=(ENGINE, ENGINE_COUNT))
    check.gds(f"{CLUSTER}/{CLUSTER}_top.gds", CLUSTER, TOP_SRAMS, emptied=[ENGINE], absent=ENGINE_SRAMS,
              placements=(ENGINE, ENGINE_COUNT))
    check.text(f"{CLUSTER}/{CLUSTER}.lef", [(f"MACRO {CLUSTER}", rf"^MACRO {CLUSTER}\s*$", True),
                                            ("END LIBRARY", r"^END LIBRARY\s*$", True)])
    for corner in CORNERS:
        check.text(f"{CLUSTER}/{CLUSTER}_{corner}.lib", liberty_items(CLUSTER, corner))
    check.text(f"{CLUSTER}/{CLUSTER}.v", [(f"module {CLUSTER}", rf"^module {CLUSTER}\b", True),
                                          (f"no module {ENGINE}", rf"^module {ENGINE}\b", False)])
    check.count(f"{CLUSTER}/{CLUSTER}.v", f"instances of {ENGINE}", rf"^\s*{ENGINE}\s+\S+\s*\(", ENGINE_COUNT)
    check.text(f"{CLUSTER}/{CLUSTER}_flat.v", [(f"module {CLUSTER}", rf"^module {CLUSTER}\b", True),
                                               (f"module {ENGINE}", rf"^module {ENGINE}\b", True)])
    for corner in CORNERS:
        check.text(f"{CLUSTER}/{CLUSTER}_{corner}.spef", [(f'*DESIGN "{CLUSTER}"', rf'^\*DESIGN "{CLUSTER}"', True)],
                   head_lines=20)
    for mode in MODES:
        check.text(f"{CLUSTER}/{CLUSTER}.{mode}.sdc", sdc_items())

    # Budget and flat timing
    for mode in MODES:
        check.text(f"budget/{ENGINE}.{mode}.sdc", sdc_items())
    placements = r"\s+".join(f"setup{index}\\s+hold{index}" for index in range(ENGINE_COUNT))
    for mode in MODES:
        for corner in FLAT_CORNERS:
            check.text(f"budget/flat_{mode}_{corner}.rpt", [
                (f"mode {mode}", rf"^mode\s+{mode}\s*$", True),
                (f"corner {corner}", rf"^corner\s+{corner}\s*$", True),
                ("port slacks in four placements", rf"^port\s+dir\s+budget\s+min_bgt\s+{placements}\s*$", True),
            ])

    # Timing comparisons of the stand-alone constraints
    for level in (ENGINE, CLUSTER):
        for mode in MODES:
            check.text(f"checks/compare_{level}_{mode}.rpt", [
                ("figures compared", r"^PASS  \S", True),
                ("no figure differs", r"^FAIL  ", False),
            ])

    print(f"check_views: {check.passed + check.failed} items, {check.failed} failed")
    print("PASS" if check.failed == 0 else "FAIL")
    sys.exit(1 if check.failed else 0)


if __name__ == "__main__":
    main()
