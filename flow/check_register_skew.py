#!/usr/bin/env python3
# ============================================================================
# check_register_skew.py : register skew of each clock against its budget
# ============================================================================
"""Reads the arrival of each clock at the clock pin of every flip-flop of
a final layout, at the slow corner on the sign-off's extraction with maximum
RC, in one timing session for each mode, and fails where a clock's arrivals
spread over more than the budget, unless the pending list holds the item at
no smaller figure. The arrivals are the tree's own, without the OCV derate.
A generated clock counts under its master. Clock gates and SRAM clock pins
are printed but not counted, the SRAM pins of a grade's planned skew groups
by their group. Exit status 0 passes, 1 fails (a pending item is printed as
open and passes), 2 means the check could not run."""

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

CORNER = "slow_1p08V_125C"

NUMBER = r"-?[0-9.]+(e-?[0-9]+)?"

SESSION = r"""
source flow/spectrum_engine/config.tcl
source flow/lib/design.tcl
source flow/lib/macros.tcl
flow_read_lefs
read_liberty $platform_dir/lib/sg13g2_stdcell_@CORNER@.lib
foreach master [flow_macro_masters] {
    read_liberty [flow_macro_file $master lib _@CORNER@]
}
read_def @DEF@

# Generated clocks are recorded with the clocks at their source, so that
# each can be counted under its master
proc flow_check_clocks_at {name} {
    if {[llength [get_pins -quiet $name]]} {
        return [lmap clock [get_property [get_pins $name] clocks] {get_name $clock}]
    }
    set found {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_full_name $source] eq $name} {
                lappend found [get_name $clock]
            }
        }
    }
    return $found
}

rename create_generated_clock flow_check_create_generated_clock
proc create_generated_clock {args} {
    set name ""
    set source ""
    set master ""
    for {set index 0} {$index < [llength $args]} {incr index} {
        switch -- [lindex $args $index] {
            -name         { set name [lindex $args [incr index]] }
            -source       { set source [lindex [lindex $args [incr index]] 0] }
            -master_clock { set master [lindex $args [incr index]] }
        }
    }
    set clock [uplevel 1 [list flow_check_create_generated_clock {*}$args]]
    if {$master eq ""} {
        if {![catch {get_full_name $source} source_name]} {
            set source $source_name
        }
        set master [flow_check_clocks_at $source]
    }
    lappend ::generated_clocks [list $name $master]
    return $clock
}
set ::generated_clocks {}

set ::clock_tree_built 1
read_sdc @SDC@
read_spef @SPEF@

# The tree's own arrivals, as the tree builder balances them: the OCV derate
# would scale every one by the same factor
unset_timing_derate

# A clock net without parasitics would be timed with no wire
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

# Planned skew groups of the grade, by name
if {[info exists clock_skew_groups]} {
    foreach {group plan} $clock_skew_groups {
        foreach wrapper [dict get $plan macros] {
            set inst [flow_find_macro $wrapper]
            puts "PLANNED $group [$inst getName]/[dict get $plan pin]"
        }
    }
}

# Clock pins of flip-flops and SRAMs, under each clock with the edge that
# triggers them
proc flow_check_sink {kind pin clocks edge} {
    sta::redirect_string_begin
    report_arrival -digits 5 $pin
    set arrivals [string map {\n |} [string trim [sta::redirect_string_end]]]
    puts "SINK $kind [get_full_name $pin] [join $clocks ,] $edge $arrivals"
}
foreach pin [all_registers -clock_pins -level_sensitive] {
    puts "LATCH [get_full_name $pin]"
}
puts "REGISTER_PINS [llength [all_registers -clock_pins -edge_triggered]]"
foreach clock [all_clocks] {
    foreach {edge option} {rise -rise_clock fall -fall_clock} {
        foreach pin [all_registers -clock_pins -edge_triggered $option $clock] {
            set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
            set kind [expr {[get_property $cell is_memory] ? "sram" : "flop"}]
            flow_check_sink $kind $pin [get_name $clock] $edge
        }
    }
}

# Clock gates: cells other than buffers and inverters that pass a clock on,
# found by walking each clock's network from its sources
foreach clock [all_clocks] {
    set nets {}
    foreach source [get_property $clock sources] {
        if {[llength [get_ports -quiet [get_full_name $source]]]} {
            lappend nets [get_nets [get_full_name $source]]
        } else {
            lappend nets [get_nets -of_objects $source]
        }
    }
    set seen {}
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set name [get_full_name $net]
            if {[dict exists $seen $name]} {
                continue
            }
            dict set seen $name 1
            foreach pin [get_pins -quiet -of_objects $net] {
                if {[get_property $pin direction] ne "input" || [get_property $pin is_register_clock]} {
                    continue
                }
                set cell [get_cells -of_objects $pin]
                set clocked {}
                foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                    if {[llength [get_property $output clocks]]} {
                        lappend clocked $output
                    }
                }
                if {![llength $clocked]} {
                    continue
                }
                set master [get_lib_cells -of_objects $cell]
                if {![get_property $master is_buffer] && ![get_property $master is_inverter]} {
                    flow_check_sink gate $pin [lmap item [get_property $pin clocks] {get_name $item}] rise
                }
                foreach output $clocked {
                    set output_net [get_nets -quiet -of_objects $output]
                    if {[llength $output_net]} {
                        lappend next $output_net
                    }
                }
            }
        }
        set nets $next
    }
}

# Edges of the clocks, generated ones with their masters, once timed
foreach clock [all_clocks] {
    lassign [$clock waveform] rise fall
    puts "CLOCK [get_name $clock] [$clock is_generated] [$clock is_propagated] $rise $fall"
}
foreach item $::generated_clocks {
    puts "GENERATED [lindex $item 0] [join [lindex $item 1] ,]"
}
puts "REGISTER_SKEW_DONE"
"""

ARRIVAL = re.compile(r"\((\S+) ([\^v])\) r (\S+) f (\S+)$")


def late_arrival(text):
    """The late value of 'early:late', or None where the transition does not arrive"""
    early, _, late = text.partition(":")
    if early == "---" and late == "---":
        return None
    if not re.fullmatch(NUMBER, late):
        raise ValueError(text)
    return float(late)


def latency(family, edge, arrivals, waveforms):
    """Arrival at a pin of the clock edge that triggers it, less the time of that edge, for the clocks
    of one master. The edge must reach the pin as one transition only, through a unate tree."""
    wanted = "^" if edge == "rise" else "v"
    found = []
    for item in arrivals.split("|"):
        match = ARRIVAL.fullmatch(item.strip())
        if not match:
            raise ValueError(item)
        name, sense, rise, fall = match.groups()
        if name not in family or sense != wanted:
            continue
        values = [value for value in (late_arrival(rise), late_arrival(fall)) if value is not None]
        if len(values) != 1:
            return None
        found.append(values[0] - waveforms[name][0 if edge == "rise" else 1])
    if not found or max(found) - min(found) > 1e-4:
        return None
    return found[0]


def run_session(timer, folder, definition, spef, mode, sdc):
    script = SESSION
    for key, value in (("@CORNER@", CORNER), ("@DEF@", definition), ("@SDC@", sdc), ("@SPEF@", spef)):
        script = script.replace(key, value)
    path = os.path.join(folder, f"{mode}.tcl")
    with open(path, "w") as handle:
        handle.write(script)
    log = os.path.join(folder, f"{mode}.log")
    with open(log, "w") as handle:
        status = subprocess.call(shlex.split(timer) + [path], stdout=handle, stderr=subprocess.STDOUT)

    def failed(message):
        return RuntimeError(f"{mode}: {message}, see {log}")

    clocks = {}
    generated = {}
    sinks = []
    planned = {}
    unannotated = []
    latches = []
    register_pins = None
    done = False
    with open(log) as handle:
        for line in handle:
            words = line.split()
            if line.startswith("CLOCK "):
                if len(words) != 6 or not all(re.fullmatch(NUMBER, word) for word in words[2:]):
                    raise failed(f"unparsed clock line '{line.strip()}'")
                clocks[words[1]] = {"generated": words[2] == "1", "propagated": words[3] == "1",
                                    "waveform": (float(words[4]) * 1e9, float(words[5]) * 1e9)}
            elif line.startswith("GENERATED "):
                if len(words) != 3:
                    raise failed(f"generated clock without a master '{line.strip()}'")
                generated[words[1]] = words[2].split(",")
            elif line.startswith("UNANNOTATED "):
                if len(words) != 3:
                    raise failed(f"unparsed annotation line '{line.strip()}'")
                unannotated.append((words[1], int(words[2])))
            elif line.startswith("PLANNED "):
                if len(words) != 3:
                    raise failed(f"unparsed group line '{line.strip()}'")
                planned[words[2]] = words[1]
            elif line.startswith("REGISTER_PINS "):
                if len(words) != 2 or not words[1].isdigit():
                    raise failed(f"unparsed register count '{line.strip()}'")
                register_pins = int(words[1])
            elif line.startswith("LATCH "):
                latches.append(words[1])
            elif line.startswith("SINK "):
                if len(words) < 6:
                    raise failed(f"unparsed sink line '{line.strip()}'")
                sinks.append((words[1], words[2], words[3], words[4], " ".join(words[5:])))
            elif line.startswith("REGISTER_SKEW_DONE"):
                done = True
    if status != 0 or not done:
        raise failed(f"session failed with status {status}")
    if latches:
        raise failed(f"{len(latches)} latches, which this check does not measure, such as {latches[0]}")
    for name, count in unannotated:
        if count != 0:
            raise failed(f"{name} has no parasitics in the extraction" +
                         (" and is on a clock network" if count > 0 else " and is not in the netlist"))

    # Master of each clock, through chains of generated clocks
    def master(name, depth=0):
        if not clocks[name]["generated"]:
            return name
        sources = generated.get(name)
        if not sources or depth > len(clocks):
            raise failed(f"no master found for generated clock {name}")
        masters = {master(source, depth + 1) for source in sources}
        if len(masters) != 1:
            raise failed(f"generated clock {name} has {len(masters)} masters")
        return masters.pop()

    for name, clock in clocks.items():
        if not clock["propagated"]:
            raise failed(f"clock {name} is ideal, not propagated")
    masters = {name: master(name) for name in clocks}
    waveforms = {name: value["waveform"] for name, value in clocks.items()}
    result = {}
    for kind, pin, clock_list, edge, arrivals in sinks:
        for clock in clock_list.split(","):
            if clock not in clocks:
                raise failed(f"{pin}: clock '{clock}' not in the constraints")
            family = {name for name in clocks if masters[name] == masters[clock]}
            try:
                value = latency(family, edge, arrivals, waveforms)
            except ValueError as error:
                raise failed(f"{pin}: unparsed arrival '{error}'")
            if value is None:
                raise failed(f"{pin}: the {edge} edge of {masters[clock]} does not reach it as one transition")
            result.setdefault(masters[clock], {}).setdefault(kind, {})[pin] = value
    if not result:
        raise failed("no clock reaches a register")
    reached = {pin for kind, pin, *_ in sinks if kind != "gate"}
    if register_pins is None or len(reached) != register_pins:
        raise failed(f"{register_pins} register clock pins, of which {len(reached)} are reached by a clock edge")
    for pin in planned:
        if not any(pin in kinds.get("sram", {}) for kinds in result.values()):
            raise failed(f"planned skew group pin {pin} is no SRAM clock pin of any clock")
    return result, planned


def read_pending(path, level):
    """This check's rows of one level, by clock: the figure in ns that starts the reason, and the row's place"""
    rows = {}
    if not os.path.exists(path):
        return rows
    prefix = f"{level}.register_skew."
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split(maxsplit=1)
            if not words or words[0].startswith("#") or not words[0].startswith(prefix):
                continue
            figure = re.match(r"(\d+\.\d+) ns\b", words[1] if len(words) > 1 else "")
            if not figure:
                raise RuntimeError(f"{path}:{number}: the reason of {words[0]} does not start with its figure in ns")
            rows[words[0][len(prefix):]] = (float(figure.group(1)), f"{path}:{number}")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timer", required=True, help="timer command line that runs a Tcl file")
    parser.add_argument("--def", dest="definition", required=True, help="final DEF of the level")
    parser.add_argument("--parasitics", required=True, help="the sign-off's extraction folder of the level")
    parser.add_argument("--sdc", action="append", required=True, help="constraints of one mode")
    parser.add_argument("--level", required=True, help="sign-off configuration name, which keys the pending rows")
    parser.add_argument("--budget", type=float, required=True, help="skew budget in ns")
    parser.add_argument("--pending", required=True, help="pending list")
    parser.add_argument("--out", required=True, help="folder of the sessions' scripts and logs")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at a time")
    args = parser.parse_args()

    spef = os.path.join(args.parasitics, f"{CORNER}.spef")
    try:
        for path in (args.definition, spef, *args.sdc):
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                raise RuntimeError(f"{path}: missing or empty")
        if args.budget <= 0:
            raise RuntimeError(f"budget {args.budget} ns")
        pending = read_pending(args.pending, args.level)
        os.makedirs(args.out, exist_ok=True)
        modes = {os.path.splitext(os.path.basename(sdc))[0]: sdc for sdc in args.sdc}
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            futures = {mode: pool.submit(run_session, args.timer, args.out, os.path.abspath(args.definition),
                                         os.path.abspath(spef), mode, sdc)
                       for mode, sdc in modes.items()}
            results = {mode: future.result() for mode, future in futures.items()}
    except (OSError, RuntimeError) as error:
        print(f"check_register_skew: {error}", file=sys.stderr)
        return 2

    worst = {}
    for mode, (clocks, planned) in sorted(results.items()):
        for clock, kinds in sorted(clocks.items()):
            registers = kinds.get("flop", {})
            memories = kinds.get("sram", {})
            balanced = {pin: value for pin, value in memories.items() if pin not in planned}
            if len(registers) < 2:
                print(f"check_register_skew: {mode}: {clock} reaches {len(registers)} registers", file=sys.stderr)
                return 2
            low_value, low_pin = min((value, pin) for pin, value in registers.items())
            high_value, high_pin = max((value, pin) for pin, value in registers.items())
            spread = high_value - low_value
            print(f"{args.level} {mode} {clock}: {len(registers)} registers, {low_value:.3f} to {high_value:.3f} ns, "
                  f"spread {spread:.3f} ns, budget {args.budget:.3f} ns")
            print(f"    earliest  {low_value:.3f} ns  {low_pin}")
            print(f"    latest    {high_value:.3f} ns  {high_pin}")
            gates = kinds.get("gate", {})
            if gates:
                print(f"    not counted: {len(gates)} clock gates, {min(gates.values()):.3f} to "
                      f"{max(gates.values()):.3f} ns")
            if balanced:
                joint = max(high_value, *balanced.values()) - min(low_value, *balanced.values())
                print(f"    not counted: {len(balanced)} SRAM clock pins on the balanced tree, "
                      f"{min(balanced.values()):.3f} to {max(balanced.values()):.3f} ns "
                      f"(spread {joint:.3f} ns with the registers)")
            for pin in sorted(pin for pin in memories if pin in planned):
                print(f"    not counted: {pin} {memories[pin]:.3f} ns, planned skew group {planned[pin]}")
            if spread > worst.get(clock, (-1.0,))[0]:
                worst[clock] = (spread, mode)

    # Spreads are judged as printed, to the picosecond
    failed = 0
    for clock, (spread, mode) in sorted(worst.items()):
        row = pending.pop(clock, None)
        key = f"{args.level}.register_skew.{clock}"
        spread = round(spread, 3)
        if spread <= args.budget:
            if row:
                print(f"FAIL  {key}: {spread:.3f} ns is within the budget, remove the pending row ({row[1]})")
                failed += 1
            else:
                print(f"pass  {key}: {spread:.3f} ns ({mode}), budget {args.budget:.3f} ns")
        elif row and spread <= row[0]:
            print(f"OPEN  {key}: {spread:.3f} ns ({mode}) over the budget of {args.budget:.3f} ns, "
                  f"pending at {row[0]:.3f} ns ({row[1]})")
        elif row:
            print(f"FAIL  {key}: {spread:.3f} ns ({mode}) over the budget of {args.budget:.3f} ns "
                  f"and over its pending figure of {row[0]:.3f} ns ({row[1]})")
            failed += 1
        else:
            print(f"FAIL  {key}: {spread:.3f} ns ({mode}) over the budget of {args.budget:.3f} ns")
            failed += 1
    for clock, (_, where) in sorted(pending.items()):
        print(f"FAIL  {args.level}.register_skew.{clock}: pending row for a clock that the layout lacks ({where})")
        failed += 1

    if failed:
        print(f"check_register_skew: FAIL, {failed} of {len(worst) + len(pending)} items")
        return 1
    print("check_register_skew: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
