#!/usr/bin/env python3
# ============================================================================
# check_clock_slew.py : clock tree slew against the constraints' limit
# ============================================================================
"""Reads the slew at every pin of the clock trees (ports, buffers, inverters,
clock gates, muxes and the clock pins of registers and memories) of a final
layout, in one session of the open timer that the sign-off times with for
each mode and corner, on the sign-off's extraction of that corner, and fails
where one is over the limit that the mode's constraints set for its clock:
the least set_max_transition -clock_path of that clock, and the design-wide
value, whichever is lower. The limits are taken from the constraints as the
timer reads them, so values in variables count too. A clock network net
without parasitics in the extraction stops the check. Exit status 0 passes,
1 fails, 2 means the check could not run."""

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

# Corners: cell Liberty and the memories' views; the sign-off's extraction
# of each is CORNER.spef in its parasitics folder
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}

NUMBER = r"-?[0-9.]+(e-?[0-9]+)?"

SESSION = r"""
source flow/spectrum_engine/config.tcl
source flow/lib/design.tcl
source flow/lib/macros.tcl
flow_read_lefs
read_liberty $platform_dir/lib/sg13g2_stdcell_@CELLS@.lib
foreach master [flow_macro_masters] {
    read_liberty [flow_macro_file $master lib _@MACROS@]
}
read_def @DEF@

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
read_spef @SPEF@

# A net without parasitics would be timed with no wire: each is printed
# with the number of its pins that carry a clock
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    if {[llength [get_pins -quiet $name]]} {
        set nets [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[llength [get_ports -quiet $name]]} {
        set nets [get_nets -quiet $name]
    } else {
        puts "UNANNOTATED $name -1"
        continue
    }
    set clocked 0
    foreach net $nets {
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[llength [get_property $pin clocks]]} {
                incr clocked
            }
        }
    }
    puts "UNANNOTATED $name $clocked"
}

# Walk each clock from its source port through every cell that passes it on,
# and stop at the clock pins of registers and memories
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set seen {}
    set nets {}
    foreach source [get_property $clock sources] {
        puts "SLEW $clock_name [get_full_name $source] [get_property $source slew_max]"
        if {[llength [get_ports -quiet [get_full_name $source]]]} {
            lappend nets [get_nets [get_full_name $source]]
        } else {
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


def run_session(timer, folder, definition, spef, mode, sdc, corner):
    cells, macros = CORNERS[corner]
    script = SESSION
    for key, value in (("@CELLS@", cells), ("@MACROS@", macros), ("@DEF@", definition), ("@SDC@", sdc),
                       ("@SPEF@", spef)):
        script = script.replace(key, value)
    path = os.path.join(folder, f"{mode}_{corner}.tcl")
    with open(path, "w") as handle:
        handle.write(script)
    log = os.path.join(folder, f"{mode}_{corner}.log")
    with open(log, "w") as handle:
        status = subprocess.call(shlex.split(timer) + [path], stdout=handle, stderr=subprocess.STDOUT)
    slews = {}
    unannotated = []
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
            elif line.startswith("UNANNOTATED "):
                words = line.split()
                if len(words) != 3 or not re.fullmatch(r"-?[0-9]+", words[2]):
                    raise RuntimeError(f"{mode}/{corner}: unparsed annotation line '{line.strip()}', see {log}")
                unannotated.append((words[1], int(words[2])))
            elif line.startswith("CLOCK_NETS "):
                _, clock, count = line.split()
                walked[clock] = int(count)
            elif line.startswith("CLOCK_SLEW_DONE"):
                done = True
    if status != 0 or not done:
        raise RuntimeError(f"{mode}/{corner}: session failed with status {status}, see {log}")
    for name, count in unannotated:
        if count != 0:
            raise RuntimeError(f"{mode}/{corner}: {name} has no parasitics in the extraction" +
                               (" and is on a clock network" if count > 0 else " and is not in the netlist") +
                               f", see {log}")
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
    parser.add_argument("--timer", required=True, help="timer command line that runs a Tcl file")
    parser.add_argument("--def", dest="definition", required=True, help="final DEF of the layout")
    parser.add_argument("--parasitics", required=True, help="the sign-off's extraction folder (CORNER.spef)")
    parser.add_argument("--sdc", action="append", required=True, help="constraints of one mode")
    parser.add_argument("--corner", action="append", choices=sorted(CORNERS), help="default: all")
    parser.add_argument("--out", required=True, help="folder of the sessions' scripts and logs")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at a time")
    parser.add_argument("--show", type=int, default=10)
    args = parser.parse_args()

    corners = args.corner or list(CORNERS)
    try:
        spefs = {corner: os.path.abspath(os.path.join(args.parasitics, f"{CORNERS[corner][0]}.spef"))
                 for corner in corners}
        for path in (args.definition, *spefs.values(), *args.sdc):
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise RuntimeError(f"{path}: missing or empty")
        os.makedirs(args.out, exist_ok=True)
        jobs = {}
        for sdc in args.sdc:
            mode = os.path.splitext(os.path.basename(sdc))[0]
            for corner in corners:
                jobs[(mode, corner)] = sdc
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            futures = {key: pool.submit(run_session, args.timer, args.out, os.path.abspath(args.definition),
                                        spefs[key[1]], key[0], sdc, key[1])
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
            print(f"{verdict}  {mode:6s} {corner:5s} {clock:11s} {len(pins):6d} pins, worst {worst_value:.4f} ns at "
                  f"{worst_pin}, limit {limit:.4f} ns ({source}), {len(over)} over")
            for value, pin in over[:args.show]:
                print(f"        {pin} {value:.4f} ns")
            failed += len(over)

    if failed:
        print(f"check_clock_slew: FAIL, {failed} clock tree pins over the limit")
        return 1
    print("check_clock_slew: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
