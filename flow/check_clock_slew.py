#!/usr/bin/env python3
# ============================================================================
# check_clock_slew.py : clock tree slew against the constraints' limit
# ============================================================================
"""Reads the slew at every pin of the clock trees (ports, buffers, inverters,
clock gates, muxes and the clock pins of registers and memories) of the final
layout, in one router session for each mode and corner, and fails where one is
over the clock limit of that mode's constraints: set_max_transition
-clock_path if the constraints give it, else the design-wide value. Exit
status 0 passes, 1 fails, 2 means the check could not run."""

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

# Liberty corners: cells, then the memories' views
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}

SESSION = r"""
source flow/spectrum_engine/config.tcl
source flow/lib/design.tcl
read_liberty $platform_dir/lib/sg13g2_stdcell_@CELLS@.lib
foreach master [flow_macro_masters] {
    read_liberty [flow_macro_file $master lib _@MACROS@]
}
read_db @DATABASE@
set ::clock_tree_built 1
read_sdc @SDC@
source $rc_script
read_spef @SPEF@

# Walk each clock from its source port through every cell that passes it on,
# and stop at the clock pins of registers and memories
proc clock_slew_visit {pin} {
    set slew [get_property $pin slew_max]
    puts "SLEW [get_full_name $pin] $slew"
}
set seen {}
set nets {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        puts "SLEW [get_full_name $source] [get_property $source slew_max]"
        lappend nets [get_nets -of_objects $source]
    }
}
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        set name [get_full_name $net]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        foreach pin [get_pins -quiet -of_objects $net] {
            clock_slew_visit $pin
            if {[get_property $pin direction] ne "input" || [get_property $pin is_register_clock]} {
                continue
            }
            foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                if {[llength [get_property $output clocks]] == 0} {
                    continue
                }
                clock_slew_visit $output
                set output_net [get_nets -quiet -of_objects $output]
                if {[llength $output_net]} {
                    lappend next $output_net
                }
            }
        }
    }
    set nets $next
}
puts "CLOCK_SLEW_DONE [dict size $seen]"
"""


def sdc_files(path, seen=None):
    """The SDC file and those that it sources, by name, from its folder"""
    seen = [] if seen is None else seen
    if path in seen:
        return seen
    seen.append(path)
    with open(path) as handle:
        text = handle.read()
    for name in re.findall(r"^\s*source\s+.*?([\w.-]+\.sdc)\b", text, re.MULTILINE):
        sourced = os.path.join(os.path.dirname(path), name)
        if os.path.exists(sourced):
            sdc_files(sourced, seen)
    return seen


def clock_limit(path):
    """set_max_transition -clock_path if given, else the design-wide value"""
    clock_values = []
    design_values = []
    for name in sdc_files(path):
        with open(name) as handle:
            for line in handle:
                line = line.split("#", 1)[0].strip()
                if not line.startswith("set_max_transition"):
                    continue
                words = line.split()
                numbers = [word for word in words[1:] if re.fullmatch(r"[0-9.]+(e-?[0-9]+)?", word)]
                if not numbers:
                    continue
                if "-clock_path" in words:
                    clock_values.append(float(numbers[0]))
                elif "current_design" in line:
                    design_values.append(float(numbers[0]))
    if clock_values:
        return min(clock_values), "set_max_transition -clock_path"
    if design_values:
        return min(design_values), "set_max_transition on the design"
    return None, None


def run_session(pnr, build, mode, sdc, corner):
    cells, macros = CORNERS[corner]
    script = SESSION
    for key, value in (("@CELLS@", cells), ("@MACROS@", macros),
                       ("@DATABASE@", os.path.join(build, "6_final.odb")), ("@SDC@", sdc),
                       ("@SPEF@", os.path.join(build, "final.spef"))):
        script = script.replace(key, value)
    folder = os.path.join(build, "clock_slew")
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, f"{mode}_{corner}.tcl")
    with open(path, "w") as handle:
        handle.write(script)
    log = os.path.join(folder, f"{mode}_{corner}.log")
    with open(log, "w") as handle:
        status = subprocess.call(shlex.split(pnr) + [path], stdout=handle, stderr=subprocess.STDOUT)
    slews = {}
    done = False
    with open(log) as handle:
        for line in handle:
            if line.startswith("SLEW "):
                _, pin, value = line.split()
                if not re.fullmatch(r"-?[0-9.]+(e-?[0-9]+)?", value):
                    raise RuntimeError(f"{mode}/{corner}: no slew at {pin} ({value}), see {log}")
                slews[pin] = float(value)
            elif line.startswith("CLOCK_SLEW_DONE"):
                done = True
    if status != 0 or not done:
        raise RuntimeError(f"{mode}/{corner}: session failed with status {status}, see {log}")
    return slews


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pnr", required=True, help="router command line that runs a Tcl file")
    parser.add_argument("--build", required=True, help="folder of 6_final.odb and final.spef")
    parser.add_argument("--sdc", action="append", required=True, help="constraints of one mode")
    parser.add_argument("--corner", action="append", choices=sorted(CORNERS), help="default: all")
    parser.add_argument("--limit", type=float, help="limit in ns in place of the constraints'")
    parser.add_argument("--show", type=int, default=10)
    args = parser.parse_args()

    corners = args.corner or list(CORNERS)
    jobs = {}
    limits = {}
    for sdc in args.sdc:
        mode = os.path.splitext(os.path.basename(sdc))[0]
        limit, source = clock_limit(sdc)
        if args.limit is not None:
            limit, source = args.limit, "the command line"
        if limit is None:
            print(f"check_clock_slew: {sdc} sets no max transition", file=sys.stderr)
            return 2
        limits[mode] = (limit, source)
        for corner in corners:
            jobs[(mode, corner)] = sdc

    failed = 0
    try:
        with concurrent.futures.ThreadPoolExecutor(max_workers=len(jobs)) as pool:
            futures = {key: pool.submit(run_session, args.pnr, args.build, key[0], sdc, key[1])
                       for key, sdc in jobs.items()}
            results = {key: future.result() for key, future in futures.items()}
    except RuntimeError as error:
        print(f"check_clock_slew: {error}", file=sys.stderr)
        return 2

    for (mode, corner), slews in sorted(results.items()):
        limit, source = limits[mode]
        if not slews:
            print(f"check_clock_slew: {mode}/{corner}: no clock pin found", file=sys.stderr)
            return 2
        over = sorted(((value, pin) for pin, value in slews.items() if value > limit), reverse=True)
        worst_value, worst_pin = max((value, pin) for pin, value in slews.items())
        verdict = "FAIL" if over else "pass"
        print(f"{verdict}  {mode:6s} {corner:5s} {len(slews):6d} pins, worst {worst_value:.3f} ns at "
              f"{worst_pin}, limit {limit:.3f} ns ({source}), {len(over)} over")
        for value, pin in over[:args.show]:
            print(f"        {pin} {value:.3f} ns")
        failed += len(over)

    if failed:
        print(f"check_clock_slew: FAIL, {failed} clock pins over the limit")
        return 1
    print("check_clock_slew: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
