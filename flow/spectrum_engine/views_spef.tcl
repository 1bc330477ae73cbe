# ============================================================================
# views_spef.tcl : parasitics of one RC corner for the views
# ============================================================================
# One RC corner a session: VIEWS_RC is max, typ or min, VIEWS_SPEF the file.
# The routed DEF is read with the LEFs, so that cut resistances are the
# technology LEF's. The platform's extraction rules give the typical wires;
# the maximum and minimum corners scale every capacitance, coupling included,
# by the factors with which the sign-off timing scales the same extraction
# (1.12 at the slow corner, 0.88 at the fast one, resistance unchanged).

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/spectrum_engine/config.tcl
foreach lib [lsort [glob $flow_dir/lib/*.tcl]] {
    source $lib
}

array set capacitance_factor {
    max 1.12
    typ 1.00
    min 0.88
}
set rc_corner $::env(VIEWS_RC)
if {![info exists capacitance_factor($rc_corner)]} {
    error "views: no RC corner $rc_corner (one of [lsort [array names capacitance_factor]])"
}

flow_read_lefs
read_def $::env(VIEWS_DEF)

# Cut resistances as extraction takes them
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT"} {
        puts [format "views: cut %-8s %6.2f ohm" [$layer getName] [$layer getResistance]]
    }
}

define_process_corner -ext_model_index 0 $rc_corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set factor $capacitance_factor($rc_corner)
if {$factor != 1.0} {
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
}
write_spef $::env(VIEWS_SPEF)
puts "views: rc_$rc_corner extracted, capacitance x $factor"
