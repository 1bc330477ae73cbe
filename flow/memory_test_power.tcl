# ============================================================================
# memory_test_power.tcl : power and static drop of a memory test window
# ============================================================================
# Sourced by flow/memory_test_power.py after it sets mt(def), mt(sdc),
# mt(spef), mt(activity), mt(activity_kind), mt(scope), mt(supply) and
# mt(out) and mt(sources,NET) for each supply net. Writes power.rpt,
# figures.txt and NET.voltage.csv into mt(out) and prints MT_SESSION_DONE.

source flow/spectrum_engine/config.tcl
source flow/lib/design.tcl
source flow/lib/geometry.tcl
source flow/lib/power.tcl

# ----------------------------------------------------------------------------
# Design at the typical corner
# ----------------------------------------------------------------------------
flow_read_lefs
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master [flow_macro_masters] {
    read_liberty [flow_macro_file $master lib _typ_1p20V_25C]
}
read_def $mt(def)

set ::clock_tree_built 1
read_sdc $mt(sdc)
read_spef $mt(spef)

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
# The memory test's window from the simulator's SAIF, or, to compare the
# method with the sign-off's, the sign-off's own workload table
switch $mt(activity_kind) {
    saif {
        read_saif -scope $mt(scope) $mt(activity)
    }
    table {
        namespace eval ::so {}
        source $mt(activity)
    }
    default {
        error "memory_test_power: unknown activity kind $mt(activity_kind)"
    }
}

set annotated 0
set pins 0
set origins {}
foreach pin [get_pins -hierarchical *] {
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    dict incr origins $origin
    if {$origin in {user vcd saif}} {
        incr annotated
    }
}
puts "memory_test_power: pins by activity origin: $origins"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
report_power -digits 6 > [file join $mt(out) power.rpt]

set scene [sta::cmd_scene]
set figures [open [file join $mt(out) figures.txt] w]
puts $figures "pins $pins"
puts $figures "pins_annotated $annotated"
puts $figures "total_w [lindex [sta::design_power $scene] 3]"
close $figures

# ----------------------------------------------------------------------------
# Static drop
# ----------------------------------------------------------------------------
# The kit's resistances, whatever the platform's wire values say, and each
# rail fed only at the chip's feed points
set resistances [flow_set_kit_resistances $tech_lef]
foreach net [[ord::get_db_block] getNets] {
    switch [$net getSigType] {
        POWER  { set_pdnsim_net_voltage -net [$net getName] -voltage $mt(supply) }
        GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
    }
}
foreach net $mt(supply_nets) {
    analyze_power_grid -net $net -vsrc $mt(sources,$net) \
        -voltage_file [file join $mt(out) $net.voltage.csv]
}
puts "MT_SESSION_DONE"
