#!/usr/bin/env python3
# ---------------------------------------------------------------------
# throughput.py    Packet rate of the bench's throughput runs
# ---------------------------------------------------------------------

import json
import os
import sys

LIMIT_CYCLES = 10.0

# Figure of each run, with the key under which the pending list may hold
# its miss
FIGURES = {
    "bench_cycles_per_packet": "throughput_mixed",
    "bench_one_sa_cycles_per_packet": "throughput_one_sa_inbound",
    "bench_one_sa_outbound_cycles_per_packet": "throughput_one_sa_outbound",
}


def pending_keys(pending_file):
    with open(pending_file) as stream:
        return {line.split()[0] for line in stream if line.strip() and not line.startswith("#")}


def main(report_file, pending_file):
    try:
        with open(report_file) as stream:
            figures = json.load(stream)["figures"]
        listed = pending_keys(pending_file)
    except (OSError, ValueError, KeyError, TypeError, IndexError) as error:
        print(f"throughput: cannot read {report_file} or {pending_file}: {error}")
        print("FAIL")
        return 1

    parts = []
    failed = False
    for name, key in FIGURES.items():
        value = figures.get(name)
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            parts.append(f"{name} not in the report")
            failed = True
        elif value > LIMIT_CYCLES and key in listed:
            parts.append(f"{name} {value:g}, over the limit, listed in signoff/pending as {key}")
        elif value > LIMIT_CYCLES:
            parts.append(f"{name} {value:g}, over the limit")
            failed = True
        else:
            parts.append(f"{name} {value:g}")
    print(f"throughput: {'; '.join(parts)}; at most {LIMIT_CYCLES:g} cycles per 64-byte packet")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: throughput.py REPORT_JSON PENDING_FILE")
        print("FAIL")
        sys.exit(1)
    sys.exit(main(sys.argv[1], sys.argv[2]))
