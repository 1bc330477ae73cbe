#!/usr/bin/env python3
# ============================================================================
# group_timing.py : worst slack by path group, mode and corner
# ============================================================================
"""Times a signed-off layout by path group, in one timer session for each
mode and corner, with the layout and the extraction that the sign-off wrote
into its output folder (maximum RC at the slow corner, minimum at the fast
one). Prints setup and hold of each group as a table and writes it as TSV.
A session that fails or a group that no path reaches is reported as such and
makes the exit status 1."""

import argparse
import concurrent.futures
import os
import shlex
import subprocess
import sys
from pathlib import Path

CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}

GROUPS = ["sram_reads", "sram_writes", "advance", "multipliers", "ahb", "all"]

SESSION = r"""
source flow/spectrum_engine/config.tcl
source flow/lib/design.tcl
read_liberty $platform_dir/lib/sg13g2_stdcell_@CELLS@.lib
foreach master [flow_macro_masters] {
    read_liberty [flow_macro_file $master lib _@MACROS@]
}
read_db @DATABASE@
read_spef @SPEF@
set ::clock_tree_built 1
read_sdc @SDC@

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
set products {}
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[string match *product_*_q* $name] || [string match *partial_*_q* $name]} {
        lappend products $cell
    }
}
set groups [dict create \
    sram_reads  [list [list -from [get_cells $macros]]] \
    sram_writes [list [list -to [get_cells $macros]]] \
    advance     [list [list -from [get_ports iq_valid]]] \
    multipliers [list [list -to $products]] \
    ahb         [list [list -from [get_ports -quiet ahb_* -filter "direction == input"]] \
                      [list -to [get_ports -quiet ahb_* -filter "direction == output"]]] \
    all         [list {}]]

dict for {group queries} $groups {
    foreach check {max min} {
        set worst ""
        foreach query $queries {
            foreach path [find_timing_paths {*}$query -path_delay $check -group_path_count 1] {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
        }
        puts "GROUP $group $check [expr {$worst eq {} ? {none} : $worst}]"
    }
}
# Worst read path of each macro: its slack and the clock arrivals at both ends
flush stdout
foreach macro $macros {
    set read_data [get_pins -quiet $macro/A_DOUT*]
    if {[llength $read_data] == 0} {
        continue
    }
    set paths [find_timing_paths -through $read_data -path_delay max -group_path_count 1]
    if {[llength $paths] == 0} {
        continue
    }
    # A later query frees the path, so its figures are taken first
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set capture [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    set launch_at [get_property [get_pins $macro/A_CLK] arrival_max_rise]
    set capture_at [get_property [get_pins $capture/CLK] arrival_max_rise]
    puts "MACRO $macro $slack $launch_at $capture_at"
}
puts "SESSION DONE"
"""


def session(timer, signoff, sdc, corner, work):
    cells, macros = CORNERS[corner]
    spef = signoff / "parasitics" / f"{cells}.spef"
    database = signoff / "layout" / "final.odb"
    for path in (spef, database, sdc):
        if not path.exists():
            return None, f"missing {path}"
    script = SESSION.replace("@CELLS@", cells).replace("@MACROS@", macros) \
        .replace("@DATABASE@", str(database)).replace("@SPEF@", str(spef)).replace("@SDC@", str(sdc))
    mode = sdc.stem
    tcl = work / f"{mode}_{corner}.tcl"
    log = work / f"{mode}_{corner}.log"
    tcl.write_text(script)
    with open(log, "w") as stream:
        status = subprocess.run(shlex.split(timer) + [str(tcl)], stdout=stream, stderr=subprocess.STDOUT,
                                timeout=1800, check=False).returncode
    text = log.read_text()
    if status != 0 or "SESSION DONE" not in text:
        return None, f"session {mode} {corner} failed with status {status} (see {log})"
    found = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) == 4 and words[0] == "GROUP":
            found[(words[1], words[2])] = None if words[3] == "none" else float(words[3])
        elif len(words) == 5 and words[0] == "MACRO":
            found[("macro", words[1])] = tuple(float(word) for word in words[2:])
    return found, ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="the sign-off command's output folder of the layout")
    parser.add_argument("--sdc", action="append", required=True, help="a mode's constraints, once a mode")
    parser.add_argument("--timer", default="openroad -exit -no_init -no_splash -threads 1")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", required=True, help="TSV of the figures")
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    signoff = Path(args.signoff)
    work = Path(args.out).with_suffix("")
    work.mkdir(parents=True, exist_ok=True)
    jobs = [(Path(sdc), corner) for sdc in args.sdc for corner in CORNERS]
    results, failures = {}, []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(session, args.timer, signoff, sdc, corner, work): (sdc.stem, corner)
                   for sdc, corner in jobs}
        for future in concurrent.futures.as_completed(futures):
            key = futures[future]
            found, problem = future.result()
            if found is None:
                failures.append(problem)
            else:
                results[key] = found

    columns = [(sdc.stem, corner, check) for sdc, corner in jobs for check in ("max", "min")]
    rows = []
    for group in GROUPS:
        row = [group]
        for mode, corner, check in columns:
            value = results.get((mode, corner), {}).get((group, check), "missing")
            if value == "missing":
                failures.append(f"{group} {mode} {corner} {check}: no figure")
                row.append("missing")
            elif value is None:
                row.append("no path")
            else:
                row.append(f"{value:+.3f}")
        rows.append(row)

    header = ["group"] + [f"{mode} {corner} {'setup' if check == 'max' else 'hold'}" for mode, corner, check in columns]
    with open(args.out, "w") as stream:
        stream.write("\t".join(header) + "\n")
        for row in rows:
            stream.write("\t".join(row) + "\n")
    print(f"group timing {args.label} ({signoff})")
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    macro_rows = sorted((key[1], value) for key, value in results.get(("func", "slow"), {}).items()
                        if key[0] == "macro")
    if macro_rows:
        print("worst read path of each SRAM, functional mode, slow corner (ns): slack, clock arrival at the macro"
              " and at the capture register, skew")
        with open(args.out, "a") as stream:
            for name, (slack, launch, capture) in macro_rows:
                print(f"  {name:24s} {slack:+.3f}  {launch:.3f}  {capture:.3f}  {capture - launch:+.3f}")
                stream.write(f"macro {name}\t{slack:+.3f}\t{launch:.3f}\t{capture:.3f}\t{capture - launch:+.3f}\n")
    for problem in failures:
        print(f"group timing: {problem}", file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
