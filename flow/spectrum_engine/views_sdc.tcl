# ============================================================================
# views_sdc.tcl : clock references and endpoint slacks of one mode and corner
# ============================================================================
# One timing session a mode and corner, as the sign-off times them: the final
# netlist, the corner's libraries and SPEF, clocks propagated.
#   VIEWS_CORNER  corner name (slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C)
#   VIEWS_SDC     constraints to read
#   VIEWS_NETLIST final netlist, VIEWS_SPEF the corner's parasitics
#   VIEWS_OUT     output prefix: OUT.max.rpt and OUT.min.rpt (slack of every
#                 endpoint) and, with VIEWS_RESOLVE=1, OUT.clocks.tsv
# With VIEWS_RESOLVE=1 the constraints are the project's own, and for each
# clock the session writes the register that the port budgets count from
# and the clock's early and late arrival there.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/spectrum_engine/config.tcl
foreach lib [lsort [glob $flow_dir/lib/*.tcl]] {
    source $lib
}

# The SRAMs' fast view is characterized at -55 C, the cells' at -40 C
array set macro_corner {
    slow_1p08V_125C  slow_1p08V_125C
    typ_1p20V_25C    typ_1p20V_25C
    fast_1p32V_m40C  fast_1p32V_m55C
}
set corner $::env(VIEWS_CORNER)
if {![info exists macro_corner($corner)]} {
    error "views: no corner $corner (one of [lsort [array names macro_corner]])"
}
set out $::env(VIEWS_OUT)
set resolve [expr {[info exists ::env(VIEWS_RESOLVE)] && $::env(VIEWS_RESOLVE) eq "1"}]

# The LEFs mark the SRAMs as blocks, which the port budgets leave out of the
# clock's mean arrival, as in the sign-off's timing of the layout
flow_read_lefs
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
foreach master [flow_macro_masters] {
    read_liberty [flow_macro_file $master lib _$macro_corner($corner)]
}
read_verilog $::env(VIEWS_NETLIST)
link_design $design_top
read_spef $::env(VIEWS_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# ----------------------------------------------------------------------------
# Clock references of the port budgets
# ----------------------------------------------------------------------------
# at_mean_arrival gives '-clock CLOCK -reference_pin PIN' once the tree is
# built; the budgets then count from the clock's rising arrival at PIN, late
# for -max and early for -min
if {$resolve} {
    set table [open $out.clocks.tsv w]
    puts $table "# clock\treference pin\tearly ns\tlate ns"
    foreach clock [lsort [lmap one [all_clocks] {get_name $one}]] {
        set words [at_mean_arrival $clock]
        set at [lsearch -exact $words -reference_pin]
        if {$at < 0} {
            error "views: $clock has no reference register ($words)"
        }
        set pin [lindex $words $at+1]
        with_output_to_variable text [list report_arrival -digits 6 $pin]
        set head "($clock ^) r "
        set start [string first $head $text]
        if {$start < 0 || [scan [string range $text $start+[string length $head] end] %f:%f early late] != 2} {
            error "views: no rising arrival of $clock at [get_full_name $pin]:\n$text"
        }
        puts $table [format "%s\t%s\t%.6f\t%.6f" $clock [get_full_name $pin] $early $late]
        puts [format "views: %s counts from %s, %.6f to %.6f ns" $clock [get_full_name $pin] $early $late]
    }
    close $table
}

# ----------------------------------------------------------------------------
# Slack of every endpoint
# ----------------------------------------------------------------------------
foreach side {max min} {
    report_checks -path_delay $side -format end -digits 6 -group_path_count 1000000 \
        -endpoint_path_count 1 > $out.$side.rpt
}
puts [format "views: %s %s, setup %.6f ns, hold %.6f ns" [file tail $::env(VIEWS_SDC)] $corner \
    [worst_slack -max] [worst_slack -min]]
