#!/usr/bin/env python3
# ============================================================================
# check_covers.py : every cover of a proof reached, from the cover runs' logs
# ============================================================================
"""Reads the log and exit status of each cover task of a proof (one run
folder each, with RUN.log and RUN.rc beside it) and passes only if every
task ended with status 0 and DONE (PASS, rc=0), every line of its log is
one that a passing cover run writes, every cover of its model (the
yosys-smt2-cover lines of model/design_smt2.smt2) is reached exactly once,
and the covers reached over all tasks are exactly the labelled covers of
the proof's source. Any other line, an unreached cover, a timeout, a
missing log or model, or a task without covers fails. Exit status 0
passes, 1 fails."""

import argparse
import os
import re
import sys

PREFIX = re.compile(r"^SBY +\d+:\d\d:\d\d \[[^\]]+\] (.*)$")
TIME = r"##\s+\d+:\d\d:\d\d  "

# The lines of a passing cover run, after the prefix
PASSING_LINES = [
    r"Removing directory '[^']+'\.",
    r"Copy '[^']+' to '[^']+'\.",
    r"engine_0: smtbmc yices",
    r"(base|prep|smt2|engine_0): starting process \".*\"",
    r"(base|prep|smt2|engine_0): finished \(returncode=0\)",
    r"engine_0: " + TIME + r"Solver: yices",
    r"engine_0: " + TIME + r"Skipping step \d+\.\.",
    r"engine_0: " + TIME + r"Checking cover reachability in step \d+\.\.",
    r"engine_0: " + TIME + r"waiting for solver \(\d+ minutes?\)",
    r"engine_0: " + TIME + r"Writing trace to (Verilog testbench|constraints file|Yosys witness file|VCD file): \S+",
    r"engine_0: " + TIME + r"Status: passed",
    r"engine_0: Status returned by engine: pass",
    r"summary: Elapsed (clock|process) time \[H:MM:SS \(secs\)\]: \d+:\d\d:\d\d \(\d+\)",
    r"summary: engine_0 \(smtbmc yices\) returned pass",
    r"summary: cover trace: \S+",
    r"summary:   reached cover statement \S+ at \S+ step \d+",
]
PASSING = [re.compile("^" + pattern + "$") for pattern in PASSING_LINES]
REACHED = re.compile("^engine_0: " + TIME + r"Reached cover statement in step (\d+) at overlap_order: (\S+)$")
UNREACHED = re.compile("^engine_0: " + TIME + r"Unreached cover statement at .*$")
DONE = re.compile(r"^DONE \(PASS, rc=0\)$")
MODEL_COVER = re.compile(r"^; yosys-smt2-cover \d+ (\S+)$")
SOURCE_COVER = re.compile(r"^\s*(\w+)\s*:\s*cover\s*\(")


def short_name(name):
    """The label of a cover, without its generate block."""
    return name.replace("\\", "").split(".")[-1]


def check_run(run, errors):
    """Returns {cover: step} of one cover task and adds its faults."""
    reached = {}
    rc_file = run + ".rc"
    log_file = run + ".log"
    model_file = os.path.join(run, "model", "design_smt2.smt2")
    if not os.path.isfile(rc_file):
        errors.append(f"{run}: no exit status ({rc_file})")
    else:
        status = open(rc_file).read().strip()
        if status != "0":
            reason = " (timeout)" if status == "124" else ""
            errors.append(f"{run}: exit status {status}{reason}")
    if not os.path.isfile(log_file):
        errors.append(f"{run}: no log ({log_file})")
        return reached
    if not os.path.isfile(model_file):
        errors.append(f"{run}: no model ({model_file})")
        return reached

    covers = []
    with open(model_file) as model:
        for line in model:
            match = MODEL_COVER.match(line.strip())
            if match:
                covers.append(match.group(1))
    if not covers:
        errors.append(f"{run}: the model holds no cover")

    lines = open(log_file).read().splitlines()
    done = False
    for number, line in enumerate(lines, 1):
        match = PREFIX.match(line)
        if not match:
            errors.append(f"{log_file}:{number}: unparsed line: {line}")
            continue
        message = match.group(1)
        if done:
            errors.append(f"{log_file}:{number}: line after DONE: {line}")
            continue
        reach = REACHED.match(message)
        if reach:
            name = reach.group(2)
            if name in reached:
                errors.append(f"{log_file}:{number}: {name} reached twice")
            reached[name] = int(reach.group(1))
            continue
        if UNREACHED.match(message):
            errors.append(f"{log_file}:{number}: {message.split('  ', 1)[-1]}")
            continue
        if DONE.match(message):
            done = True
            continue
        if not any(pattern.match(message) for pattern in PASSING):
            errors.append(f"{log_file}:{number}: unparsed line: {line}")
    if not done:
        errors.append(f"{log_file}: no DONE (PASS, rc=0) line")

    for name in covers:
        if name not in reached:
            errors.append(f"{run}: cover {name} not reached")
    for name in reached:
        if name not in covers:
            errors.append(f"{run}: reached cover {name} is not in the model")
    return reached


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--source", required=True, help="the proof's source, whose labelled covers must all be reached")
    parser.add_argument("runs", nargs="+", help="run folders of the cover tasks")
    args = parser.parse_args()

    errors = []
    if not os.path.isfile(args.source):
        print(f"check_covers: no source {args.source}", file=sys.stderr)
        return 1
    labels = set()
    for line in open(args.source):
        match = SOURCE_COVER.match(line)
        if match:
            labels.add(match.group(1))
    if not labels:
        errors.append(f"{args.source}: no labelled cover")

    found = {}
    for run in args.runs:
        for name, step in check_run(run, errors).items():
            label = short_name(name)
            if label in found:
                errors.append(f"{run}: cover {label} is also reached in {found[label][0]}")
            found[label] = (run, step)
            print(f"{os.path.basename(run):<16} {label:<20} reached in step {step}")

    for label in sorted(labels - set(found)):
        errors.append(f"{args.source}: cover {label} is reached by no task")
    for label in sorted(set(found) - labels):
        errors.append(f"cover {label} is not a labelled cover of {args.source}")

    if errors:
        for error in errors:
            print(f"check_covers: {error}", file=sys.stderr)
        print(f"check_covers: FAIL, {len(errors)} fault(s)", file=sys.stderr)
        return 1
    print(f"check_covers: PASS, {len(found)} covers reached in {len(args.runs)} tasks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
