# ============================================================================
# eco_image.tcl : picture of the ECO region with its new cells
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/spectrum_engine/config.tcl
source $flow_dir/lib/design.tcl

flow_read_lefs
read_def $::env(FLOW_DEF)

# New cells from the ECO summary's "Cells added" list
set added {}
set reading 0
set summary [open $::env(ECO_SUMMARY)]
while {[gets $summary line] >= 0} {
    if {[string match "Cells added*" $line]} {
        set reading 1
        continue
    }
    if {$reading && [string trim $line] eq ""} {
        break
    }
    if {$reading} {
        lappend added [string trim $line]
    }
}
close $summary

# Region: the new cells' bounding box with a margin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach name $added {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_image: no cell $name in $::env(FLOW_DEF)"
    }
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
set margin [expr {20.0 * $dbu}]
set area [list [expr {($x0 - $margin) / $dbu}] [expr {($y0 - $margin) / $dbu}] \
    [expr {($x1 + $margin) / $dbu}] [expr {($y1 + $margin) / $dbu}]]
puts "eco_image: [llength $added] new cells in $area um"

proc eco_draw {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Layers/Metal2" visible true
    gui::set_display_controls "Layers/Metal3" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Detailed view" visible true
    foreach name $::added {
        gui::highlight_inst $name 0
    }
    save_image -area $::area -width 900 $::env(FLOW_IMAGE)
}
gui::show eco_draw false
