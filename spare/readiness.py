#!/usr/bin/env python3
# ---------------------------------------------------------------------
# readiness.py    Spares within reach of each planned metal fix
# ---------------------------------------------------------------------

import argparse
import math
import re
import sys
from collections import defaultdict

FUNCTIONS = [
    ("inverter", r"inv_"), ("buffer", r"buf_"), ("nand2", r"nand2_"), ("nand3", r"nand3_"),
    ("nor2", r"nor2_"), ("nor3", r"nor3_"), ("and2", r"and2_"), ("or2", r"or2_"),
    ("xor", r"x(n)?or2_"), ("mux", r"mux2_"), ("aoi", r"a21oi_"), ("oai", r"o21ai_"),
    ("flop", r"sdfrbpq_"),
]


def function_of(master):
    bare = master.replace("sg13g2_", "", 1)
    for name, pattern in FUNCTIONS:
        if re.match(pattern, bare):
            return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spares", required=True, help="list of spares written by spare_plan.py")
    parser.add_argument("--fixes", required=True)
    parser.add_argument("--reach", type=float, default=100.0)
    parser.add_argument("--times", type=int, default=2)
    args = parser.parse_args()

    spares = []
    with open(args.spares) as handle:
        for line in handle:
            words = line.split()
            if len(words) < 6 or not words[0].isdigit() or "_tie_" in words[1]:
                continue
            spares.append((function_of(words[2]), float(words[3]), float(words[4])))

    boxes = {}
    needs = defaultdict(dict)
    with open(args.fixes) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "fix":
                boxes[words[1]] = tuple(float(value) for value in words[2:6])
            elif words[0] == "need":
                needs[words[1]][words[2]] = int(words[3])
            else:
                sys.exit(f"readiness: unknown line: {line.strip()}")

    failed = 0
    print(f"{'fix':<5} {'function':<10} {'needed':>6} {'x' + str(args.times):>6} {'in reach':>8}  verdict")
    for fix, box in boxes.items():
        x0, y0, x1, y1 = box
        near = defaultdict(int)
        for function, x, y in spares:
            dx = max(x0 - x, 0.0, x - x1)
            dy = max(y0 - y, 0.0, y - y1)
            if math.hypot(dx, dy) <= args.reach:
                near[function] += 1
        for function, count in needs[fix].items():
            verdict = "PASS" if near[function] >= args.times * count else "FAIL"
            failed += verdict == "FAIL"
            print(f"{fix:<5} {function:<10} {count:>6} {args.times * count:>6} {near[function]:>8}  {verdict}")
        print(f"{fix:<5} {'all':<10} {sum(needs[fix].values()):>6} {args.times * sum(needs[fix].values()):>6} "
              f"{sum(near.values()):>8}")
    print("FAIL" if failed else "PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
