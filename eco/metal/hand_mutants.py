#!/usr/bin/env python3
# ---------------------------------------------------------------------
# hand_mutants.py    Hand mutants of the metal fix's RTL lines
# ---------------------------------------------------------------------

import argparse
import pathlib
import shutil
import sys

PATCH = pathlib.Path("eco/metal/rtl.patch")
TARGET = "rtl/esp_completion.sv"

DUMMY_TEST = "end else if (check_next == 8'd59) begin"
PADDING_TEST = "end else if (!check_pad_valid || check_remaining[16]) begin"
COUNTED = "assign counted      = forward || (reason == DUMMY);"
LIFE_POST = "assign life_post    = (state == FINISH) && counted && !life_valid;"
DECIDE = "state <= counted ? READ : SEND_DESC;"
PAY_OFF = "if (!outbound && forward) begin"
FINISH_EXIT = "if (!counted || life_post) begin"
DONE = "assign done         = (state == FINISH) && (!counted || life_post);"
DONE_LIFE = "assign done_life    = counted;"

# An early done only moves a counted packet's thread from EGRESS to
# LIFE_WAIT while the completion stage waits to post its update. Nothing
# decodes either state, and no acknowledgement can name the thread before
# its own update is posted, so no output changes.
EARLY_DONE = "the thread enters LIFE_WAIT before its update is posted, which no output shows"

# Line, its replacement, and the reason why no output can change (or
# None)
MUTANTS = [(DUMMY_TEST, DUMMY_TEST.replace("8'd59", f"8'd{59 ^ (1 << bit)}"), None) for bit in range(8)] + [
    (DUMMY_TEST, "end else if (1'b0) begin", None),
    (DUMMY_TEST, "end else if (1'b1) begin", None),
    (DUMMY_TEST, "end else if (check_next == 8'd59 && check_pad_valid) begin", None),
    (DUMMY_TEST, "end else if (check_next == 8'd59 && !check_remaining[16]) begin", None),
    (DUMMY_TEST, "end else if (check_next == 8'd59 && check_pad_valid && !check_remaining[16]) begin", None),
    ("result_reason = DUMMY;", "result_reason = 4'd0;", None),
    ("result_reason = DUMMY;", "result_reason = 4'd13;", None),
    ("result_reason = DUMMY;", "result_reason = BAD_PADDING;", None),
    (PADDING_TEST, "end else if (check_remaining[16]) begin", None),
    (PADDING_TEST, "end else if (!check_pad_valid) begin", None),
    (PADDING_TEST, "end else if (!check_pad_valid || check_remaining[15]) begin", None),
    ("result_reason = BAD_PADDING;", "result_reason = BAD_NEXT_HEADER;", None),
    (COUNTED, "assign counted      = forward;", None),
    (COUNTED, "assign counted      = forward || (reason == 4'd13);", None),
    (COUNTED, "assign counted      = (reason == DUMMY);", None),
    (COUNTED, "assign counted      = forward && (reason == DUMMY);", None),
    (COUNTED, "assign counted      = forward || reason[3];", None),
    (COUNTED, "assign counted      = 1'b1;", None),
    (LIFE_POST, "assign life_post    = (state == FINISH) && forward && !life_valid;", None),
    (LIFE_POST, "assign life_post    = (state == FINISH) && !life_valid;", None),
    (DECIDE, "state <= forward ? READ : SEND_DESC;", None),
    (DECIDE, "state <= READ;", None),
    (PAY_OFF, "if (!outbound) begin", None),
    (PAY_OFF, "if (!outbound && counted) begin", None),
    (PAY_OFF, "if (forward) begin", None),
    (FINISH_EXIT, "if (!forward || life_post) begin", None),
    (FINISH_EXIT, "if (life_post) begin", None),
    (DONE, "assign done         = (state == FINISH) && (!forward || life_post);", EARLY_DONE),
    (DONE, "assign done         = (state == FINISH);", EARLY_DONE),
    (DONE, "assign done         = (state == FINISH) && life_post;", None),
    (DONE_LIFE, "assign done_life    = forward;", None),
    (DONE_LIFE, "assign done_life    = 1'b0;", None),
    (DONE_LIFE, "assign done_life    = 1'b1;", None),
]


def patch_lines():
    lines = set()
    for line in PATCH.read_text().splitlines():
        if line[:1] in (" ", "+") and not line.startswith("+++"):
            lines.add(line[1:].strip())
    return lines


def apply(number, source, dest):
    shutil.copytree(source / "rtl", dest / "rtl")
    shutil.copytree(source / "tb", dest / "tb")
    if number == 0:
        (dest / "mutant.txt").write_text("none\n")
        return
    original, replacement, _ = MUTANTS[number - 1]
    if original not in patch_lines():
        sys.exit(f"mutant {number}: '{original}' is not a line of {PATCH}")
    path = dest / TARGET
    lines = path.read_text().splitlines(keepends=True)
    hits = [i for i, line in enumerate(lines) if line.strip() == original]
    if len(hits) != 1:
        sys.exit(f"mutant {number}: '{original}' found {len(hits)} times in {TARGET}")
    line = lines[hits[0]]
    indent = line[:len(line) - len(line.lstrip())]
    lines[hits[0]] = indent + replacement + "\n"
    path.write_text("".join(lines))
    (dest / "mutant.txt").write_text(f"{TARGET}:{hits[0] + 1}: {original} -> {replacement}\n")


def run_failed(folder, test):
    status = folder / f"{test}.status"
    log = folder / f"{test}.log"
    if not status.exists() or not log.exists():
        return True
    verdicts = [line for line in log.read_text(errors="replace").splitlines() if line.startswith("BENCH ")]
    return status.read_text().strip() != "passed" or verdicts != ["BENCH PASS"]


def report(build, runs):
    tests = [run.split(":")[0] for run in runs]
    rows = []
    problems = []
    for number in range(len(MUTANTS) + 1):
        folder = build / str(number)
        caught = [test for test in tests if run_failed(folder, test)]
        if number == 0:
            if caught:
                problems.append(f"the unchanged RTL fails {', '.join(caught)}")
            continue
        original, replacement, reason = MUTANTS[number - 1]
        if caught:
            verdict = "caught"
        elif reason:
            verdict = "equivalent"
        else:
            verdict = "survived"
            problems.append(f"mutant {number} survived every run")
        rows.append((number, original, replacement, " ".join(caught) or "-", verdict, reason))

    text = [f"{'No':>3}  {'Verdict':<10}  {'Failing runs':<40}  Change"]
    for number, original, replacement, caught, verdict, reason in rows:
        text.append(f"{number:>3}  {verdict:<10}  {caught:<40}  {original}  ->  {replacement}")
        if reason and verdict == "equivalent":
            text.append(f"{'':>3}  {'':<10}  {'':<40}  ({reason})")
    counts = {verdict: sum(1 for row in rows if row[4] == verdict) for verdict in ("caught", "equivalent", "survived")}
    text.append(f"hand mutants: {counts['caught']} caught, {counts['equivalent']} equivalent, "
                f"{counts['survived']} survived of {len(rows)}")
    (build / "report.txt").write_text("\n".join(text) + "\n")
    print("\n".join(text))
    for problem in problems:
        print(f"FAIL {problem}", file=sys.stderr)
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    commands.add_parser("list")
    apply_parser = commands.add_parser("apply")
    apply_parser.add_argument("number", type=int)
    apply_parser.add_argument("source", type=pathlib.Path)
    apply_parser.add_argument("dest", type=pathlib.Path)
    report_parser = commands.add_parser("report")
    report_parser.add_argument("build", type=pathlib.Path)
    report_parser.add_argument("runs", nargs="+")
    args = parser.parse_args()

    if args.command == "list":
        print(" ".join(str(number) for number in range(len(MUTANTS) + 1)))
    elif args.command == "apply":
        apply(args.number, args.source, args.dest)
    else:
        sys.exit(report(args.build, args.runs))


if __name__ == "__main__":
    main()
