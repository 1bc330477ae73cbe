#!/usr/bin/env python3
# ============================================================================
# check_clock_slew.py : clock tree slew against the constraints' limit
# ============================================================================
"""Reads the slew at every pin of the clock trees (ports, buffers, inverters,
clock gates, muxes and the clock pins of registers and memories) of the final
layout, in one router session for each mode and corner, and fails where one is
over the limit that the mode's constraints set for its clock: the least
set_max_transition -clock_path of that clock, and the design-wide value,
whichever is lower. The limits are taken from the constraints as the timer
reads them, so values in variables count too. The slow and fast corners read
the layout's extraction with its capacitance scaled to maximum and minimum
RC. Exit status 0 passes, 1 fails, 2 means the check could not run."""

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

# Corners: cell Liberty, the memories' views, and the factor on the
# extracted capacitance (maximum RC at slow, minimum RC at fast)
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C", 1.12),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C", 1.00),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C", 0.88),
}

NUMBER = r"-?[0-9.]+(e-?[0-9]+)?"

SESSION = r"""
source flow/spectrum_engine/config.tcl
source flow/lib/design.tcl
read_liberty $platform_dir/lib/sg13g2_stdcell_@CELLS@.lib
foreach master [flow_macro_masters] {
    read_liberty [flow_macro_file $master lib _@MACROS@]
}
read_db @DATABASE@

# Every set_max_transition of the constraints is written out as the timer
# gets it (values and objects resolved), then passed on
rename set_max_transition flow_check_set_max_transition
proc set_max_transition {args} {
    set kind design
    set value ""
    set objects {}
    foreach arg $args {
        if {$arg in {-clock_path -data_path}} {
            set kind [string range $arg 1 end]
        } elseif {$arg in {-rise -fall}} {
            continue
        } elseif {$value eq ""} {
            set value $arg
        } else {
            foreach object $arg {
                if {$object eq [current_design]} {
                    lappend objects design:$object
                } else {
                    lappend objects [sta::object_type $object]:[get_name $object]
                }
            }
        }
    }
    puts "LIMIT $kind $value [join $objects { }]"
    uplevel 1 [list flow_check_set_max_transition {*}$args]
}

set ::clock_tree_built 1
read_sdc @SDC@
source $rc_script
read_spef @SPEF@

# Walk each clock from its source port through every cell that passes it on,
# and stop at the clock pins of registers and memories
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set seen {}
    set nets {}
    foreach source [get_property $clock sources] {
        puts "SLEW $clock_name [get_full_name $source] [get_property $source slew_max]"
        lappend nets [get_nets -of_objects $source]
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
                puts "SLEW $clock_name [get_full_name $pin] [get_property $pin slew_max]"
                if {[get_property $pin direction] ne "input" || [get_property $pin is_register_clock]} {
                    continue
                }
                foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                    if {[llength [get_property $output clocks]] == 0} {
                        continue
                    }
                    puts "SLEW $clock_name [get_full_name $output] [get_property $output slew_max]"
                    set output_net [get_nets -quiet -of_objects $output]
                    if {[llength $output_net]} {
                        lappend next $output_net
                    }
                }
            }
        }
        set nets $next
    }
    puts "CLOCK_NETS $clock_name [dict size $seen]"
}
puts "CLOCK_SLEW_DONE"
"""


def corner_spef(source, folder, corner, factor):
    """A copy of the extraction with its capacitance unit scaled by factor"""
    path = os.path.join(folder, f"final_{corner}.spef")
    scaled = False
    with open(source) as reader, open(path, "w") as writer:
        for line in reader:
            if not scaled and line.startswith("*C_UNIT"):
                words = line.split()
                if len(words) != 3 or not re.fullmatch(NUMBER, words[1]):
                    raise RuntimeError(f"{source}: unparsed capacitance unit line: {line.strip()}")
                line = f"*C_UNIT {float(words[1]) * factor:g} {words[2]}\n"
                scaled = True
            writer.write(line)
            if scaled:
                writer.writelines(reader)
                break
    if not scaled:
        raise RuntimeError(f"{source}: no *C_UNIT line")
    return path


def run_session(pnr, build, spef, mode, sdc, corner):
    cells, macros, _ = CORNERS[corner]
    script = SESSION
    for key, value in (("@CELLS@", cells), ("@MACROS@", macros),
                       ("@DATABASE@", os.path.join(build, "6_final.odb")), ("@SDC@", sdc),
                       ("@SPEF@", spef)):
        script = script.replace(key, value)
    folder = os.path.join(build, "clock_slew")
    path = os.path.join(folder, f"{mode}_{corner}.tcl")
    with open(path, "w") as handle:
        handle.write(script)
    log = os.path.join(folder, f"{mode}_{corner}.log")
    with open(log, "w") as handle:
        status = subprocess.call(shlex.split(pnr) + [path], stdout=handle, stderr=subprocess.STDOUT)
    slews = {}
    limits = []
    walked = {}
    done = False
    with open(log) as handle:
        for line in handle:
            if line.startswith("SLEW "):
                words = line.split()
                if len(words) != 4 or not re.fullmatch(NUMBER, words[3]):
                    raise RuntimeError(f"{mode}/{corner}: unparsed slew line '{line.strip()}', see {log}")
                slews[(words[1], words[2])] = float(words[3])
            elif line.startswith("LIMIT "):
                words = line.split()
                if len(words) < 3 or not re.fullmatch(NUMBER, words[2]):
                    raise RuntimeError(f"{mode}/{corner}: unparsed limit line '{line.strip()}', see {log}")
                limits.append((words[1], float(words[2]), words[3:]))
            elif line.startswith("CLOCK_NETS "):
                _, clock, count = line.split()
                walked[clock] = int(count)
            elif line.startswith("CLOCK_SLEW_DONE"):
                done = True
    if status != 0 or not done:
        raise RuntimeError(f"{mode}/{corner}: session failed with status {status}, see {log}")
    return slews, limits, walked


def clock_limits(limits, clocks):
    """Limit of each clock's tree pins in ns and where it comes from"""
    design = [value for kind, value, objects in limits
              if kind == "design" and any(item.startswith("design:") for item in objects)]
    result = {}
    for clock in clocks:
        own = [value for kind, value, objects in limits
               if kind == "clock_path" and f"Clock:{clock}" in objects]
        candidates = []
        if own:
            candidates.append((min(own), "set_max_transition -clock_path"))
        if design:
            candidates.append((min(design), "set_max_transition on the design"))
        result[clock] = min(candidates) if candidates else (None, None)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pnr", required=True, help="router command line that runs a Tcl file")
    parser.add_argument("--build", required=True, help="folder of 6_final.odb and final.spef")
    parser.add_argument("--sdc", action="append", required=True, help="constraints of one mode")
    parser.add_argument("--corner", action="append", choices=sorted(CORNERS), help="default: all")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at a time")
    parser.add_argument("--show", type=int, default=10)
    args = parser.parse_args()

    corners = args.corner or list(CORNERS)
    folder = os.path.join(args.build, "clock_slew")
    os.makedirs(folder, exist_ok=True)
    extraction = os.path.join(args.build, "final.spef")
    try:
        spefs = {corner: corner_spef(extraction, folder, corner, CORNERS[corner][2]) for corner in corners}
        jobs = {}
        for sdc in args.sdc:
            mode = os.path.splitext(os.path.basename(sdc))[0]
            for corner in corners:
                jobs[(mode, corner)] = sdc
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            futures = {key: pool.submit(run_session, args.pnr, args.build, spefs[key[1]], key[0], sdc, key[1])
                       for key, sdc in jobs.items()}
            results = {key: future.result() for key, future in futures.items()}
    except (OSError, RuntimeError) as error:
        print(f"check_clock_slew: {error}", file=sys.stderr)
        return 2

    failed = 0
    for (mode, corner), (slews, limits, walked) in sorted(results.items()):
        if not walked:
            print(f"check_clock_slew: {mode}/{corner}: no clock in the constraints", file=sys.stderr)
            return 2
        bounds = clock_limits(limits, walked)
        for clock in sorted(walked):
            limit, source = bounds[clock]
            if limit is None:
                print(f"check_clock_slew: {mode}/{corner}: no max transition applies to {clock}", file=sys.stderr)
                return 2
            pins = {pin: value for (name, pin), value in slews.items() if name == clock}
            if len(pins) < 2:
                print(f"check_clock_slew: {mode}/{corner}: {clock} reaches no pin", file=sys.stderr)
                return 2
            over = sorted(((value, pin) for pin, value in pins.items() if value > limit), reverse=True)
            worst_value, worst_pin = max((value, pin) for pin, value in pins.items())
            verdict = "FAIL" if over else "pass"
            print(f"{verdict}  {mode:6s} {corner:5s} {clock:11s} {len(pins):6d} pins, worst {worst_value:.3f} ns at "
                  f"{worst_pin}, limit {limit:.3f} ns ({source}), {len(over)} over")
            for value, pin in over[:args.show]:
                print(f"        {pin} {value:.3f} ns")
            failed += len(over)

    if failed:
        print(f"check_clock_slew: FAIL, {failed} clock tree pins over the limit")
        return 1
    print("check_clock_slew: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
