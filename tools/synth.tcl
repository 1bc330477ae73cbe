# ============================================================================
# synth.tcl : gatesyn synthesis of spectrum_engine
# ============================================================================
# Run from the repository root as: gatesyn tools/synth.tcl OUT SDC THREADS RTL..

lassign $argv out_dir sdc_file threads
set rtl_files [lrange $argv 3 end]
set top       spectrum_engine

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------
# tools.mk lists the files: the cells' Liberty first, since the first file
# sets the units, then the SRAM macros'; the technology LEF first, then the
# cell and macro LEF views.
foreach name {SYNTH_LIBERTY SYNTH_LEFS} {
    if {![info exists env($name)] || [llength $env($name)] < 2} {
        error "synth.tcl: $name lists no files (run it through make synth)"
    }
}
foreach lib $env(SYNTH_LIBERTY) {
    read_liberty $lib
}

# Without the technology LEF the wire load model of the Liberty file is used,
# which roughly doubles the estimated area.
read_lef -tech [lindex $env(SYNTH_LEFS) 0]
foreach lef [lrange $env(SYNTH_LEFS) 1 end] {
    read_lef -library $lef
}

# ----------------------------------------------------------------------------
# Cells kept out of the netlist
# ----------------------------------------------------------------------------
# Physical-only cells, tri-state drivers, bus keepers, latches and delay
# cells (left to hold repair). Scan flip-flops are barred so that every
# register maps to a plain flip-flop and no scan mux is used as logic. The
# layout swaps them in and stitches the chains. The plain gate sg13g2_lgcp_1 is
# barred so that inferred gates get the test enable of sg13g2_slgcp_1.
set_dont_use {
    sg13g2_antennanp
    sg13g2_fill_*
    sg13g2_decap_*
    sg13g2_sighold
    sg13g2_ebufn_*
    sg13g2_einvn_*
    sg13g2_dlygate4sd*
    sg13g2_dlhq_* sg13g2_dlhr_* sg13g2_dlhrq_* sg13g2_dllr_* sg13g2_dllrq_*
    sg13g2_sdf*
    sg13g2_lgcp_1
}

# ----------------------------------------------------------------------------
# Design and settings
# ----------------------------------------------------------------------------
set_thread_count $threads
read_rtl -top $top $rtl_files

# Registers keep the names and polarity of the RTL, constant and equal ones
# included, so that the sign-off register comparison can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_clock_gating -cells sg13g2_slgcp_1

# A grade's mode files in a folder below constraints/ reach the shared
# constraints through a link, which resolves to the folder above
set sdc_parent [file dirname [file dirname [file normalize $sdc_file]]]
read_sdc -read_dir /opt/signoff -read_dir $sdc_parent $sdc_file

# Paths between registers are built 5% longer than the constraints' derate
# asks, as room for what placement and the clock tree take.
set_layout_estimate -figures {derate 0.05}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
synthesize -stages $out_dir/hints
write_hints $out_dir/hints
write_netlist $out_dir/mapped.v
write_register_record $out_dir/registers.tsv

# ----------------------------------------------------------------------------
# Test enable of inferred clock gates
# ----------------------------------------------------------------------------
# gatesyn ties the SCE pin of the gates that it infers low, which would stop
# their registers in scan shift. Every gate whose SCE is constant is moved to
# scan_en. In functional mode (scan_en = 0) the netlist is unchanged.
set source   [open $out_dir/mapped.v r]
set lines    [split [read $source] "\n"]
close $source

set tie_low_nets {1'b0 1'h0}
foreach line $lines {
    if {[regexp {^\s*\.L_LO\(\s*([^\s)]+)} $line -> net]} {
        lappend tie_low_nets $net
    }
}

set rewired  0
set instance ""
set result   {}
foreach line $lines {
    if {[regexp {^\s*(\S+)\s+(\S+)\s*\($} $line -> master name]} {
        set instance [expr {$master eq "sg13g2_slgcp_1" ? $name : ""}]
    }
    if {$instance ne "" && [regexp {^(\s*\.SCE\()\s*([^\s)]+)\s*(\).*)$} $line -> head net tail]} {
        if {$net in $tie_low_nets} {
            set line "${head}scan_en$tail"
            incr rewired
        }
    }
    lappend result $line
}

set netlist [open $out_dir/$top.v w]
puts -nonewline $netlist [join $result "\n"]
close $netlist
puts "Clock gates whose test enable was moved to scan_en: $rewired"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 20 -format end > $out_dir/endpoints.rpt
report_checks -path_count 5 > $out_dir/paths.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_check_types > $out_dir/design_rules.rpt

set counts [dict create logic 0 buffers 0 ties 0 flops 0 gates 0 macros 0]
set areas  [dict create cells 0.0 macros 0.0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area   [get_property $cell area]
    if {[get_property $cell is_macro]} {
        dict incr counts macros
        dict set areas macros [expr {[dict get $areas macros] + $area}]
        continue
    }
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    if {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[string match sg13g2_tie* $master]} {
        dict incr counts ties
    } elseif {[string match sg13g2_*gcp_* $master]} {
        dict incr counts gates
    } elseif {[regexp {^sg13g2_s?df} $master]} {
        dict incr counts flops
    } else {
        dict incr counts logic
    }
}

# Latest paths of the layout estimate, worst first
set estimate [open $out_dir/estimate.rpt r]
set paths    {}
foreach line [split [read $estimate] "\n"] {
    set pattern {^Path from (\S+) to (\S+): starts at (\S+), arrives at (\S+), is needed at \S+, slack (\S+)$}
    if {[regexp $pattern $line -> start end launch arrival slack]} {
        lappend paths [list $slack $start $end [expr {$arrival - $launch}]]
    }
}
close $estimate
set paths [lsort -real -index 0 $paths]

set report [open $out_dir/worst_paths.rpt w]
puts $report [format "%9s %9s  %s" "slack" "delay" "start -> end"]
foreach path $paths {
    lassign $path slack start end delay
    puts $report [format "%9.3f %9.3f  %s -> %s" $slack $delay $start $end]
}
close $report

set summary [open $out_dir/summary.rpt w]
puts $summary [format "%-28s %12s" "cells, logic"        [dict get $counts logic]]
puts $summary [format "%-28s %12s" "cells, flip-flops"   [dict get $counts flops]]
puts $summary [format "%-28s %12s" "cells, clock gates"  [dict get $counts gates]]
puts $summary [format "%-28s %12s" "clock gates moved to scan_en" $rewired]
puts $summary [format "%-28s %12s" "cells, buffers"      [dict get $counts buffers]]
puts $summary [format "%-28s %12s" "cells, ties"         [dict get $counts ties]]
puts $summary [format "%-28s %12s" "macros"              [dict get $counts macros]]
puts $summary [format "%-28s %12.1f" "area, cells (um2)"  [dict get $areas cells]]
puts $summary [format "%-28s %12.1f" "area, macros (um2)" [dict get $areas macros]]
puts $summary [format "%-28s %12.3f" "worst slack, estimate (ns)" [lindex $paths 0 0]]
puts $summary [format "%-28s %12.3f" "worst slack, ideal (ns)"    [worst_slack -max]]
puts $summary [format "%-28s %12.3f" "negative slack, ideal (ns)" [total_negative_slack -max]]
close $summary
