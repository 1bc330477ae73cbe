# ============================================================================
# image.tcl : picture of a placed layout from its DEF
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/spectrum_engine/config.tcl
source $flow_dir/lib/design.tcl

flow_read_lefs
read_def $::env(FLOW_DEF)

# Outlines of cells, macros and the core; metal, keep-outs, rows and tracks
# are left out
proc flow_draw {} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Detailed view" visible true
    set width 800
    if {[info exists ::env(FLOW_IMAGE_WIDTH)]} {
        set width $::env(FLOW_IMAGE_WIDTH)
    }
    save_image -width $width $::env(FLOW_IMAGE)
}
gui::show flow_draw false
