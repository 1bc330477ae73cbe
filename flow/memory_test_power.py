#!/usr/bin/env python3
# ============================================================================
# memory_test_power.py : power and static drop while the memory test runs
# ============================================================================

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_em import CannotRun, feed_points, read_def  # noqa: E402
from scan_shift import CLOCK_GATE_MODEL, SRAM_BEHAVIOURS  # noqa: E402

SUPPLY_NETS = ["VDD", "VSS"]
POWER_GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]


def run(command, log, timeout, cwd=None):
    start = time.monotonic()
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout,
                                    cwd=cwd).returncode
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{command[0]} timed out after {timeout} s (see {log})")
    if status != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise CannotRun(f"{command[0]} failed with exit status {status} (see {log}):\n" + "\n".join(tail))
    return time.monotonic() - start


def digest(paths):
    hasher = hashlib.sha256()
    for path in paths:
        hasher.update(Path(path).read_bytes())
    return hasher.hexdigest()


# ----------------------------------------------------------------------------
# Simulation of the final netlist
# ----------------------------------------------------------------------------
# The cells come from Liberty through Yosys with the clock gate written out,
# as for the scan shift check, and the SRAMs from the kit's models. The
# model is built again only when a source changed.
def build_simulator(args, build):
    cells = build / "cells.v"
    gate = build / "clock_gate.v"
    gate.write_text(CLOCK_GATE_MODEL)
    if not cells.is_file():
        run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {args.liberty}; write_verilog -noattr {cells}"],
            build / "cells.log", 300)
    sram_dir = Path(args.sram_models)
    sources = [cells, gate] + [sram_dir / name for name in SRAM_BEHAVIOURS]
    sources += [sram_dir / f"{macro}.v" for macro in args.macro]
    sources += [Path(args.netlist).resolve(), Path(args.bench).resolve()]
    for source in sources:
        if not source.is_file():
            raise CannotRun(f"missing source {source}")
    binary = build / "obj" / "memory_test_sim"
    stamp = build / "sources.sha256"
    key = digest(sources)
    if binary.is_file() and stamp.is_file() and stamp.read_text().strip() == key:
        print("memory test power: simulator up to date")
        return binary
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--top-module", "memory_test_power_tb",
               "--timescale", "1ns/1ps", "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
               "--trace-saif", "--trace-underscore", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "-Mdir", str(build / "obj"), "-o", binary.name] + [str(source) for source in sources]
    seconds = run(command, build / "build.log", args.timeout)
    stamp.write_text(key + "\n")
    print(f"memory test power: simulator built in {seconds:.0f} s")
    return binary


def simulate(args, binary, out):
    saif = out / "activity.saif"
    saif.unlink(missing_ok=True)
    command = [str(binary), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}",
               f"+window_from={args.window_from}", f"+window_cycles={args.window_cycles}", f"+dump_file={saif}"]
    log = out / "sim.log"
    seconds = run(command, log, args.timeout)
    text = log.read_text(errors="replace")
    passed = re.search(r"^PASS memory test power run: (.*)$", text, re.M)
    if passed is None or not saif.is_file():
        raise CannotRun(f"the memory test run did not pass (see {log})")
    print(f"memory test power: simulation in {seconds:.0f} s, {passed.group(1)}")
    return saif, passed.group(1)


# ----------------------------------------------------------------------------
# Power and drop
# ----------------------------------------------------------------------------
def run_session(args, out, activity, kind, sources):
    header = [f"set mt(def) {{{os.path.abspath(args.definition)}}}",
              f"set mt(sdc) {{{os.path.abspath(args.sdc)}}}",
              f"set mt(spef) {{{os.path.abspath(args.spef)}}}",
              f"set mt(activity) {{{os.path.abspath(activity)}}}",
              f"set mt(activity_kind) {kind}",
              f"set mt(scope) {args.scope}",
              f"set mt(supply) {args.supply}",
              f"set mt(out) {{{os.path.abspath(out)}}}",
              f"set mt(supply_nets) {{{' '.join(SUPPLY_NETS)}}}"]
    for net, path in sources.items():
        header.append(f"set mt(sources,{net}) {{{os.path.abspath(path)}}}")
    script = out / "session.tcl"
    script.write_text("\n".join(header) + "\nsource flow/memory_test_power.tcl\n")
    log = out / "session.log"
    run(args.timer.split() + [str(script)], log, args.timeout)
    if "MT_SESSION_DONE" not in log.read_text(errors="replace"):
        raise CannotRun(f"the power session ended early (see {log})")


def read_figures(out):
    figures = {}
    for line in (out / "figures.txt").read_text().splitlines():
        name, value = line.split()
        figures[name] = float(value)
    groups = {}
    for line in (out / "power.rpt").read_text().splitlines():
        words = line.split()
        if words and words[0] in POWER_GROUPS and len(words) >= 5:
            try:
                groups[words[0]] = float(words[4]) * 1e3
            except ValueError:
                raise CannotRun(f"{out / 'power.rpt'}: unparsed line {line!r}")
    missing = [group for group in POWER_GROUPS if group not in groups]
    if missing:
        raise CannotRun(f"{out / 'power.rpt'}: no line for {', '.join(missing)}")
    return figures, groups


def worst_drop(path, volts):
    worst = None
    place = None
    for line in Path(path).read_text().splitlines():
        fields = [field.strip() for field in line.split(",")]
        try:
            value = float(fields[-1])
        except ValueError:
            continue
        drop = abs(volts - value)
        if worst is None or drop > worst:
            worst = drop
            place = fields[:-1]
    if worst is None:
        raise CannotRun(f"no voltage in {path}")
    return worst, place


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Power and static IR drop of the final layout while the memory "
                                                 "test runs, from a simulation of the final netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--spef", required=True, help="typical-corner extraction of the final layout")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--power-toml", required=True, help="the level's feed points")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty for the cell models")
    parser.add_argument("--sram-models", required=True)
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--bench", required=True)
    parser.add_argument("--build", required=True, help="folder of the simulator, shared by the windows")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timer", required=True)
    parser.add_argument("--scope", default="memory_test_power_tb/dut")
    parser.add_argument("--window-from", type=int, default=0)
    parser.add_argument("--window-cycles", type=int, default=0, help="0: until the test has ended")
    parser.add_argument("--label", default="memory test")
    parser.add_argument("--activity-table", help="a sign-off workload table in place of the simulation")
    parser.add_argument("--saif", help="the activity of an earlier run in place of the simulation")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--feed-points", type=int, help="feed each rail at only the first points of the table")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for stale in ["report.txt", "power.rpt", "figures.txt"] + [f"{net}.voltage.csv" for net in SUPPLY_NETS]:
        (out / stale).unlink(missing_ok=True)
    try:
        if args.activity_table:
            activity, kind, window = args.activity_table, "table", "the sign-off's workload table"
        elif args.saif:
            activity, kind, window = args.saif, "saif", f"activity of {args.saif}"
        else:
            build = Path(args.build).resolve()
            build.mkdir(parents=True, exist_ok=True)
            binary = build_simulator(args, build)
            activity, window = simulate(args, binary, out)
            kind = "saif"

        sources = {}
        for net, points in feed_points(args.power_toml, read_def(args.definition)).items():
            # A bad input: the chip's grid reaching the block at a few points
            if args.feed_points:
                points = points[:args.feed_points]
            path = out / f"{net}.vsrc"
            volts = args.supply if net == "VDD" else 0.0
            path.write_text("".join(f"{x:.3f}, {y:.3f}, {width:.3f}, {volts}\n" for x, y, width in points))
            sources[net] = path
        run_session(args, out, activity, kind, sources)
        figures, groups = read_figures(out)
    except CannotRun as error:
        print(f"memory_test_power: cannot run: {error}", file=sys.stderr)
        return 2

    feeding = f", fed at {args.feed_points} point(s) a rail only" if args.feed_points else ""
    lines = [f"Power and static IR drop, {args.label}: {window}{feeding}",
             f"Layout {args.definition}, parasitics {args.spef}, typical corner {args.supply:.2f} V",
             f"Pins with activity from the run: {int(figures['pins_annotated'])} of {int(figures['pins'])} "
             f"({100.0 * figures['pins_annotated'] / figures['pins']:.1f}%)",
             "",
             f"{'kind':<14} {'mW':>9}"]
    for group in POWER_GROUPS:
        lines.append(f"{group.lower():<14} {groups[group]:9.3f}")
    lines += ["", f"{'rail':<6} {'drop mV':>9} {'drop %':>8} {'limit %':>8}  worst node"]
    failed = False
    for net in SUPPLY_NETS:
        volts = args.supply if net == "VDD" else 0.0
        drop, place = worst_drop(out / f"{net}.voltage.csv", volts)
        percent = 100.0 * drop / args.supply
        verdict = "pass" if percent <= args.limit_pct else "FAIL"
        failed |= verdict == "FAIL"
        lines.append(f"{net:<6} {1e3 * drop:9.3f} {percent:8.4f} {args.limit_pct:8.2f}  {' '.join(place)}  {verdict}")
    lines.append("")
    lines.append(f"{'FAIL' if failed else 'PASS'} memory test power: {groups['Total']:.3f} mW, static drop within "
                 f"{args.limit_pct}% of {args.supply} V on each rail" + ("" if not failed else " not met"))
    report = "\n".join(lines) + "\n"
    (out / "report.txt").write_text(report)
    print(report, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
