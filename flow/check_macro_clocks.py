#!/usr/bin/env python3
# ============================================================================
# check_macro_clocks.py : each macro's test clock beside its functional clock
# ============================================================================
"""Each SRAM's BIST clock pin (A_BIST_CLK, B_BIST_CLK) must be on the same
net as its functional clock pin (A_CLK, B_CLK), since the macro's clock
multiplexer switches between them and the Liberty times a BIST read from
A_CLK, and the clock must reach both pins within the bound, early and late,
in every mode at every corner, on the sign-off's extraction of the final
layout. Exit status 0 passes, 1 fails, 2 means the check could not run."""

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

CORNERS = ["slow_1p08V_125C", "fast_1p32V_m40C", "typ_1p20V_25C"]
MACRO_CORNER = {"slow_1p08V_125C": "slow_1p08V_125C", "fast_1p32V_m40C": "fast_1p32V_m55C",
                "typ_1p20V_25C": "typ_1p20V_25C"}
PAIRS = [("A_CLK", "A_BIST_CLK"), ("B_CLK", "B_BIST_CLK")]

SESSION = r"""
source flow/spectrum_engine/config.tcl
source flow/lib/design.tcl
flow_read_lefs
read_liberty $platform_dir/lib/sg13g2_stdcell_@CORNER@.lib
foreach master [flow_macro_masters] {
    read_liberty [flow_macro_file $master lib _@MACRO_CORNER@]
}
read_def @DEF@
set ::clock_tree_built 1
read_sdc @SDC@
if {"@SPEF@" ne ""} {
    read_spef @SPEF@
}
foreach inst [get_cells *] {
    if {![get_property [get_lib_cells -of_objects $inst] is_memory]} {
        continue
    }
    foreach {functional test} {@PAIRS@} {
        set clock_pin [get_pins -quiet [get_full_name $inst]/$functional]
        set test_pin [get_pins -quiet [get_full_name $inst]/$test]
        if {[llength $clock_pin] == 0 || [llength $test_pin] == 0} {
            continue
        }
        set line [list PAIR [get_full_name $inst] $functional $test]
        foreach pin [list $clock_pin $test_pin] {
            set net [get_nets -quiet -of_objects $pin]
            lappend line [expr {[llength $net] ? [get_full_name $net] : "-"}]
            lappend line [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
        }
        puts $line
    }
}
puts "MACRO_CLOCKS_DONE"
"""


def run_session(timer, folder, definition, spef, corner, mode, sdc):
    script = os.path.join(folder, f"{mode}_{corner}.tcl")
    text = SESSION
    for key, value in (("@CORNER@", corner), ("@MACRO_CORNER@", MACRO_CORNER[corner]), ("@DEF@", definition),
                       ("@SDC@", sdc), ("@SPEF@", spef), ("@PAIRS@", " ".join(f"{a} {b}" for a, b in PAIRS))):
        text = text.replace(key, value)
    with open(script, "w") as handle:
        handle.write(text)
    log = os.path.join(folder, f"{mode}_{corner}.log")
    with open(log, "w") as handle:
        status = subprocess.run(shlex.split(timer) + [script], stdout=handle, stderr=subprocess.STDOUT,
                                timeout=900).returncode
    output = open(log).read()
    if status != 0 or "MACRO_CLOCKS_DONE" not in output:
        raise RuntimeError(f"the timing session of {mode} at {corner} failed (see {log})")
    pairs = []
    for line in output.splitlines():
        if not line.startswith("PAIR "):
            continue
        words = line.split()
        if len(words) != 10:
            raise RuntimeError(f"{log}: unparsed line {line!r}")
        macro, functional, test, net_a, early_a, late_a, net_b, early_b, late_b = words[1:]
        try:
            pairs.append((macro, functional, test, net_a, float(early_a), float(late_a), net_b, float(early_b),
                          float(late_b)))
        except ValueError:
            raise RuntimeError(f"{log}: unparsed arrival in {line!r}")
    if not pairs:
        raise RuntimeError(f"{log}: no macro clock pin pair")
    return pairs


# A copy of the DEF in which one macro's test clock pin hangs on another
# macro's functional clock net, for the bad-input run
def write_bad_def(definition, path):
    text = open(definition).read()
    start = text.index("\nNETS")
    end = text.index("END NETS", start)
    section = text[start:end]
    clocks = re.findall(r"\(\s*(\S+u_macro)\s+A_CLK\s*\)", section)
    if len(set(clocks)) < 2:
        raise RuntimeError(f"{definition}: fewer than two macro clock pins")
    moved, target = sorted(set(clocks))[:2]
    pin = f"( {moved} A_BIST_CLK )"
    if pin not in section:
        raise RuntimeError(f"{definition}: no {pin}")
    section = section.replace(pin, "", 1)
    anchor = f"( {target} A_CLK )"
    section = section.replace(anchor, f"{anchor} {pin}", 1)
    with open(path, "w") as handle:
        handle.write(text[:start] + section + text[end:])
    print(f"check_macro_clocks: bad input {path}: {moved}/A_BIST_CLK on the A_CLK net of {target}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timer", required=True)
    parser.add_argument("--def", dest="definition", required=True)
    parser.add_argument("--parasitics", help="the sign-off's parasitics folder (CORNER.spef); none: estimates")
    parser.add_argument("--sdc", action="append", required=True)
    parser.add_argument("--bound", type=float, required=True, help="largest arrival difference, ns")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--bad-input", action="store_true",
                        help="check a copy of the DEF with one test clock pin on another macro's clock net")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    jobs = {}
    try:
        for path in [args.definition, *args.sdc]:
            if not os.path.isfile(path):
                raise RuntimeError(f"missing {path}")
        if args.bad_input:
            bad = os.path.join(args.out, "bad_input.def")
            write_bad_def(args.definition, bad)
            args.definition = bad
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            for sdc in args.sdc:
                mode = os.path.splitext(os.path.basename(sdc))[0]
                for corner in CORNERS:
                    spef = ""
                    if args.parasitics:
                        spef = os.path.abspath(os.path.join(args.parasitics, f"{corner}.spef"))
                        if not os.path.isfile(spef):
                            raise RuntimeError(f"missing {spef}")
                    jobs[(mode, corner)] = pool.submit(run_session, args.timer, os.path.abspath(args.out),
                                                       os.path.abspath(args.definition), spef, corner, mode,
                                                       os.path.abspath(sdc))
            results = {key: job.result() for key, job in jobs.items()}
    except (RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"check_macro_clocks: cannot run: {error}", file=sys.stderr)
        return 2

    failed = 0
    lines = [f"{'mode':<8} {'corner':<16} {'macro':<22} {'pins':<22} {'early ps':>9} {'late ps':>9}  result"]
    for (mode, corner), pairs in sorted(results.items()):
        for macro, functional, test, net_a, early_a, late_a, net_b, early_b, late_b in pairs:
            early = 1000.0 * (early_b - early_a)
            late = 1000.0 * (late_b - late_a)
            problems = []
            if net_a != net_b or net_a == "-":
                problems.append(f"on {net_b}, not {net_a}")
            if max(abs(early), abs(late)) > 1000.0 * args.bound:
                problems.append(f"over {1000.0 * args.bound:.0f} ps")
            failed += bool(problems)
            verdict = "FAIL " + ", ".join(problems) if problems else "pass"
            lines.append(f"{mode:<8} {corner:<16} {macro:<22} {functional + '/' + test:<22} {early:9.2f} "
                         f"{late:9.2f}  {verdict}")
    lines.append(f"check_macro_clocks: {len(lines) - 1 - failed} passed, {failed} failed")
    report = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write(report)
    print(report, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
