#!/usr/bin/env python3
# ---------------------------------------------------------------------
# readiness.py    Spares within reach of each planned metal fix
# ---------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

FUNCTIONS = [
    ("inverter", r"inv_"), ("buffer", r"buf_"), ("nand2", r"nand2_"), ("nand3", r"nand3_"),
    ("nor2", r"nor2_"), ("nor3", r"nor3_"), ("and2", r"and2_"), ("or2", r"or2_"),
    ("xor", r"x(n)?or2_"), ("mux", r"mux2_"), ("aoi", r"a21oi_"), ("oai", r"o21ai_"),
    ("flop", r"sdfrbpq_"), ("diode", r"antennanp"),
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

    # Distance as a route runs, from the spare to the nearest point of the box
    def in_reach(box, x, y):
        dx = max(box[0] - x, 0.0, x - box[2])
        dy = max(box[1] - y, 0.0, y - box[3])
        return dx + dy <= args.reach

    # Each fix alone, then all of them made together, which need the sum
    # of their cells from the spares in reach of any of them
    together = defaultdict(int)
    for fix_needs in needs.values():
        for function, count in fix_needs.items():
            together[function] += count
    cases = [(fix, [box], needs[fix]) for fix, box in boxes.items()]
    cases.append(("+".join(boxes), list(boxes.values()), together))

    failed = 0
    print(f"{'fix':<6} {'function':<10} {'needed':>6} {'x' + str(args.times):>6} {'in reach':>8}  verdict")
    for fix, fix_boxes, fix_needs in cases:
        near = defaultdict(int)
        for function, x, y in spares:
            if any(in_reach(box, x, y) for box in fix_boxes):
                near[function] += 1
        for function, count in fix_needs.items():
            verdict = "PASS" if near[function] >= args.times * count else "FAIL"
            failed += verdict == "FAIL"
            print(f"{fix:<6} {function:<10} {count:>6} {args.times * count:>6} {near[function]:>8}  {verdict}")
        print(f"{fix:<6} {'all':<10} {sum(fix_needs.values()):>6} {args.times * sum(fix_needs.values()):>6} "
              f"{sum(near.values()):>8}")
    print("FAIL" if failed else "PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
