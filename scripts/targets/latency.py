#!/usr/bin/env python3
# ---------------------------------------------------------------------
# latency.py    Sequence and fill latency of each engine
# ---------------------------------------------------------------------

import json
import sys

LIMIT_CYCLES = 8
ENGINES = 4
FIGURES = ("bench_seq_latency_e{}", "bench_fill_latency_e{}")


def main(report_file):
    try:
        with open(report_file) as stream:
            report = json.load(stream)
        figures = report["figures"]
        bench_status = report["checks"]["bench"]["status"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"latency: cannot read the bench figures of {report_file}: {error}")
        print("FAIL")
        return 1

    worst = {}
    missing = []
    over = []
    for pattern in FIGURES:
        for engine in range(ENGINES):
            name = pattern.format(engine)
            value = figures.get(name)
            if not isinstance(value, (int, float)) or isinstance(value, bool):
                missing.append(name)
                continue
            # Over several bench runs the report also keeps the worst run.
            worst_run = figures.get(name.replace("bench_", "bench_max_", 1))
            if isinstance(worst_run, (int, float)) and not isinstance(worst_run, bool):
                value = max(value, worst_run)
            kind = name.split("_")[1]
            worst[kind] = max(worst.get(kind, value), value)
            if value > LIMIT_CYCLES:
                over.append(f"{name} {value:g}")

    shown = {kind: f"{worst[kind]:g}" if kind in worst else "none" for kind in ("seq", "fill")}
    figure = (f"latency: worst sequence {shown['seq']}, worst fill {shown['fill']} cycles over {ENGINES} engines, "
              f"at most {LIMIT_CYCLES} (bench check {bench_status})")
    if missing:
        figure += f"; not in the report: {', '.join(missing)}"
    if over:
        figure += f"; over the limit: {', '.join(over)}"
    print(figure)
    failed = bool(missing or over)
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: latency.py REPORT_JSON")
        print("FAIL")
        sys.exit(1)
    sys.exit(main(sys.argv[1]))
