#!/usr/bin/env python3
# ============================================================================
# check_scan_enable.py : scan enable timing at every SCE pin
# ============================================================================
"""Times the paths from scan_en to the SCE pins of the scan flip-flops and
clock gates of a final layout, as the test cycle changes scan_en, at the slow
corner on maximum RC and the fast corner on minimum RC. Exit status 0 passes,
1 fails, 2 means the check could not run."""

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

# Role in the layout settings, library corner (which names the extraction), RC
CORNERS = (("slow", "slow_1p08V_125C", "maximum RC"),
           ("fast", "fast_1p32V_m40C", "minimum RC"))

CHECKS = (("max", "setup"), ("min", "hold"))
TRANSITIONS = ("rise", "fall")

SCE_MASTERS = {"flip-flop": re.compile(r"sg13g2_sdfrbpq_\d+"),
               "clock gate": re.compile(r"sg13g2_slgcp_\d+")}

NUMBER = r"-?\d+(?:\.\d+)?(?:e-?\d+)?"
ROW = re.compile(rf"(\S+) \((\S+)\)\s+({NUMBER})\s+({NUMBER})\s+({NUMBER}) \((MET|VIOLATED)\)")
TABLE_HEADER = re.compile(r"(max_delay/setup|min_delay/hold) group (.+)|Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+|")

SESSION_DIR = os.path.dirname(os.path.abspath(__file__))


class CheckError(RuntimeError):
    pass


def netlist_sce_cells(definition):
    """Count of the DEF's components by SCE kind"""
    counts = {kind: 0 for kind in SCE_MASTERS}
    inside = False
    with open(definition) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
                break
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                if len(words) < 3:
                    raise CheckError(f"{definition}: unparsed component line '{line.strip()}'")
                for kind, pattern in SCE_MASTERS.items():
                    if pattern.fullmatch(words[2]):
                        counts[kind] += 1
    if inside:
        raise CheckError(f"{definition}: no end of the COMPONENTS section")
    return counts


def tcl_word(value):
    text = str(value)
    if re.search(r"[\s{}\\\[\]$\"]", text):
        raise CheckError(f"path or value '{text}' would need Tcl quoting")
    return text


def run_session(args, out, corner, suffix, clock, spef):
    name = f"{corner}_{clock}"
    script = os.path.join(out, f"{name}.tcl")
    log = os.path.join(out, f"{name}.log")
    settings = {"scan_enable_corner": corner, "scan_enable_suffix": suffix, "scan_enable_clock": clock,
                "scan_enable_def": os.path.abspath(args.definition), "scan_enable_spef": os.path.abspath(spef),
                "scan_enable_sdc": os.path.abspath(args.sdc), "scan_enable_input_delay": args.input_delay}
    with open(script, "w") as handle:
        for key, value in settings.items():
            handle.write(f"set {key} {tcl_word(value)}\n")
        handle.write(f"source {tcl_word(os.path.join(SESSION_DIR, 'scan_enable_timing.tcl'))}\n")

    def failed(message):
        return CheckError(f"{name}: {message}, see {log}")

    with open(log, "w") as handle:
        try:
            status = subprocess.run(shlex.split(args.timer) + [script], stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            raise failed(f"timed out after {args.timeout} s")

    result = {"clocks": {}, "sce": {}, "rows": {}, "paths": {}, "groups": set(), "test_mode": None,
              "scan_en": None, "tree": None, "reference": None, "loads": []}
    table = None
    path = None
    done = False
    with open(log) as handle:
        for line in handle:
            text = line.rstrip("\n")
            words = text.split()
            if path is not None:
                if text == "PATH_END":
                    result["paths"][path[0]] = "\n".join(path[1]).strip("\n")
                    path = None
                else:
                    path[1].append(text)
                continue
            if table is not None:
                if text == "TABLE_END":
                    table = None
                    continue
                row = ROW.fullmatch(text.strip())
                header = TABLE_HEADER.fullmatch(text.strip())
                if row:
                    pin, cell = row.group(1), row.group(2)
                    required, arrival, slack = (float(row.group(index)) for index in (3, 4, 5))
                    rows = result["rows"].setdefault(table, {})
                    if pin not in rows or slack < rows[pin][0]:
                        rows[pin] = (slack, required, arrival, cell)
                elif header:
                    if header.group(2):
                        result["groups"].add(header.group(2))
                else:
                    raise failed(f"unparsed report line '{text}'")
                continue
            if text.startswith("TABLE "):
                if len(words) != 3 or words[1] not in dict(CHECKS) or words[2] not in TRANSITIONS:
                    raise failed(f"unparsed table line '{text}'")
                table = (words[1], words[2])
                result["rows"].setdefault(table, {})
            elif text.startswith("PATH "):
                path = (words[1], [])
            elif text.startswith("CLOCK "):
                if len(words) != 4 or not re.fullmatch(NUMBER, words[2]):
                    raise failed(f"unparsed clock line '{text}'")
                result["clocks"][words[1]] = (float(words[2]), words[3] == "1")
            elif text.startswith("TEST_MODE "):
                result["test_mode"] = text.split(maxsplit=1)[1]
            elif text.startswith("SCAN_EN "):
                result["scan_en"] = text.split(maxsplit=1)[1]
            elif text.startswith("SCE "):
                if len(words) != 4:
                    raise failed(f"unparsed SCE line '{text}'")
                result["sce"][words[1]] = (words[2], [] if words[3] == "-" else words[3].split(","))
            elif text.startswith("LOAD "):
                if len(words) != 3:
                    raise failed(f"unparsed load line '{text}'")
                result["loads"].append(f"{words[1]} ({words[2]})")
            elif text.startswith("TREE "):
                if len(words) not in (4, 5) or not all(word.isdigit() for word in words[1:4]):
                    raise failed(f"unparsed tree line '{text}'")
                result["tree"] = (int(words[1]), int(words[2]), int(words[3]), words[4] if len(words) == 5 else "")
            elif text.startswith("REFERENCE "):
                result["reference"] = words[1] if len(words) == 2 else ""
            elif text == "SCAN_ENABLE_DONE":
                done = True
    if table is not None or path is not None:
        raise failed("report cut short")
    if status != 0 or not done:
        raise failed(f"session ended with status {status}")

    if clock not in result["clocks"]:
        raise failed(f"no clock {clock} in the constraints")
    for other, (period, propagated) in result["clocks"].items():
        if abs(period - 40.0) > 1e-6 or not propagated:
            raise failed(f"clock {other} has a period of {period} ns and is {'' if propagated else 'not '}propagated")
    if result["test_mode"] != "1":
        raise failed(f"test_mode is '{result['test_mode']}', not 1 by case analysis")
    if result["scan_en"] != "X":
        raise failed(f"scan_en is '{result['scan_en']}' after its case analysis was removed")
    if result["tree"] is None or result["reference"] is None:
        raise failed("no buffer tree or input delay line")
    if result["tree"][2]:
        raise failed(f"{result['tree'][2]} drivers of the scan_en tree have no parasitics, such as {result['tree'][3]}")
    for table in ((check, transition) for check, _ in CHECKS for transition in TRANSITIONS):
        if table not in result["rows"]:
            raise failed(f"no {table[0]} {table[1]} report")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timer", required=True, help="timer command line that runs a Tcl file")
    parser.add_argument("--def", dest="definition", required=True, help="final DEF of the level")
    parser.add_argument("--parasitics", required=True, help="the sign-off's extraction folder of the level")
    parser.add_argument("--sdc", required=True, help="capture mode constraints of the level")
    parser.add_argument("--level", required=True, help="sign-off configuration name")
    parser.add_argument("--clock", action="append", required=True, help="clock of the scan flip-flops, each once")
    parser.add_argument("--input-delay", type=float, default=10.0,
                        help="time in ns from a clock edge to the change of scan_en (test cycle: 10)")
    parser.add_argument("--out", required=True, help="folder of the sessions' scripts and logs and the report")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at a time")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for one session")
    args = parser.parse_args()

    try:
        for variable in ("FLOW_HOME", "PDK_ROOT"):
            if not os.environ.get(variable):
                raise CheckError(f"{variable} is not set")
        spefs = {corner: os.path.join(args.parasitics, f"{suffix}.spef") for corner, suffix, _ in CORNERS}
        for path in (args.definition, args.sdc, *spefs.values()):
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise CheckError(f"{path}: missing or empty")
        netlist = netlist_sce_cells(args.definition)
        os.makedirs(args.out, exist_ok=True)
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            futures = {(corner, clock): pool.submit(run_session, args, args.out, corner, suffix, clock, spefs[corner])
                       for corner, suffix, _ in CORNERS for clock in args.clock}
            sessions = {key: future.result() for key, future in futures.items()}
    except (OSError, CheckError) as error:
        print(f"check_scan_enable: {error}", file=sys.stderr)
        return 2

    # Every clock of the constraints has its session
    constrained = set(next(iter(sessions.values()))["clocks"])
    if constrained != set(args.clock):
        print(f"check_scan_enable: clocks {sorted(args.clock)} given, {sorted(constrained)} in the constraints",
              file=sys.stderr)
        return 2

    lines = [f"check_scan_enable: {args.level}, scan_en {args.input_delay:.3f} ns (max) and 0.000 ns (min) "
             f"after an edge of {' and of '.join(args.clock)}"]
    paths = []
    failed = 0
    in_netlist = sum(netlist.values())
    for corner, suffix, rc in CORNERS:
        corner_sessions = {clock: sessions[(corner, clock)] for clock in args.clock}
        sce = next(iter(corner_sessions.values()))["sce"]
        if any(session["sce"] != sce for session in corner_sessions.values()):
            print(f"check_scan_enable: {suffix}: the sessions disagree on the SCE pins", file=sys.stderr)
            return 2
        tree_cells, other_loads, _, _ = next(iter(corner_sessions.values()))["tree"]

        # A pin is timed where every clock at its cell gives it both checks on both transitions
        timed = 0
        untimed = []
        for pin, (cell, clocks) in sorted(sce.items()):
            complete = bool(clocks) and all(
                clock in corner_sessions and
                all(pin in corner_sessions[clock]["rows"][(check, transition)]
                    for check, _ in CHECKS for transition in TRANSITIONS)
                for clock in clocks)
            if complete:
                timed += 1
            else:
                untimed.append(f"{pin} ({cell}, {','.join(clocks) or 'no clock'})")

        lines.append(f"{suffix} ({rc}): {in_netlist} SCE pins in the netlist "
                     f"({netlist['flip-flop']} flip-flops, {netlist['clock gate']} clock gates), "
                     f"{len(sce)} in the timer, {timed} timed; tree of {tree_cells} buffers and inverters, "
                     f"other loads: {other_loads}")
        for load in next(iter(corner_sessions.values()))["loads"]:
            lines.append(f"    other load: {load}")
        for clock, session in corner_sessions.items():
            lines.append(f"    {clock}: input delay from the mean arrival at {session['reference']}, "
                         f"path groups {', '.join(sorted(session['groups'])) or 'none'}")
        for check, name in CHECKS:
            worst = None
            for transition in TRANSITIONS:
                found = [(row[0], pin, row[3], clock, row[2], row[1])
                         for clock, session in corner_sessions.items()
                         for pin, row in session["rows"][(check, transition)].items()]
                if not found:
                    lines.append(f"    {name:<5}  {transition}  no path")
                    continue
                slack, pin, cell, clock, arrival, required = min(found)
                lines.append(f"    {name:<5}  {transition}  slack {slack:8.3f} ns  arrival {arrival:7.3f}  "
                             f"required {required:7.3f}  {pin} ({cell}, {clock})")
                if worst is None or slack < worst[0]:
                    worst = (slack, transition, clock)
            by_kind = []
            for kind, pattern in SCE_MASTERS.items():
                slacks = [row[0] for session in corner_sessions.values() for transition in TRANSITIONS
                          for row in session["rows"][(check, transition)].values() if pattern.fullmatch(row[3])]
                by_kind.append(f"{min(slacks):.3f} ns at {len(slacks)} {kind} arcs" if slacks else f"no {kind} arc")
            lines.append(f"    {name:<5}  worst {', '.join(by_kind)}")
            key = f"{args.level}.scan_enable.{name}_{corner}"
            if worst is None:
                lines.append(f"FAIL  {key}: no path timed")
                failed += 1
                continue
            if worst[0] < 0:
                lines.append(f"FAIL  {key}: {worst[0]:.3f} ns ({worst[1]}, {worst[2]})")
                failed += 1
            else:
                lines.append(f"pass  {key}: {worst[0]:.3f} ns ({worst[1]}, {worst[2]})")
            paths.append((f"Worst {name} path, {suffix} ({rc}), {worst[2]}",
                          corner_sessions[worst[2]]["paths"].get(check, "(no path printed)")))
        key = f"{args.level}.scan_enable.pins_{corner}"
        if len(sce) == in_netlist and timed == in_netlist:
            lines.append(f"pass  {key}: {timed} of {in_netlist} SCE pins timed")
        else:
            lines.append(f"FAIL  {key}: {timed} of {in_netlist} SCE pins timed, {len(sce)} in the timer")
            for item in untimed[:10]:
                lines.append(f"    not timed: {item}")
            if len(untimed) > 10:
                lines.append(f"    not timed: {len(untimed) - 10} more")
            failed += 1

    verdict = f"check_scan_enable: FAIL, {failed} items" if failed else "check_scan_enable: pass"
    lines.append(verdict)
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
        for title, text in paths:
            handle.write(f"\n{title}\n{'-' * len(title)}\n{text}\n")
    print("\n".join(lines[:-1]))
    for title, text in paths:
        summary = [line for line in text.splitlines() if line.startswith(("Startpoint", "Endpoint", "  ")) and
                   ("slack" in line or line.startswith(("Startpoint", "Endpoint")))]
        print(f"{title}: {' | '.join(line.strip() for line in summary)}")
    print(f"report: {os.path.join(args.out, 'report.txt')}")
    print(verdict)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
