# ============================================================================
# memory_test_image.tcl : layout picture with the memory test highlighted
# ============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/spectrum_engine/config.tcl
source $flow_dir/lib/design.tcl

flow_read_lefs
read_def $::env(FLOW_DEF)

# Controller in one colour, the collars in another, found by name: the
# cells below the controller and below each wrapper's collars, and every
# cell of their fences' groups (buffers that placement added among them)
set block [ord::get_db_block]
set controller_cells {}
set collar_cells {}
foreach inst [$block getInsts] {
    set name [string map {\\ "" / .} [$inst getName]]
    if {[string match "${memory_test_controller}.*" $name]} {
        lappend controller_cells [$inst getName]
        continue
    }
    dict for {wrapper collars} $memory_test_collars {
        foreach {collar port} $collars {
            if {[string match "$wrapper.$collar.*" $name]} {
                lappend collar_cells [$inst getName]
            }
        }
    }
}
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        if {[$group getName] eq $memory_test_controller} {
            lappend controller_cells [$inst getName]
        } else {
            lappend collar_cells [$inst getName]
        }
    }
}

# The final database keeps no fence, so the groups come from the placed
# DEF where FLOW_GROUPS_DEF names it
if {[info exists ::env(FLOW_GROUPS_DEF)]} {
    set file [open $::env(FLOW_GROUPS_DEF)]
    set text [read $file]
    close $file
    set start [string first "\nGROUPS" $text]
    set end [string first "END GROUPS" $text]
    if {$start < 0 || $end < 0} {
        error "memory_test_image: no GROUPS in $::env(FLOW_GROUPS_DEF)"
    }
    foreach entry [split [string range $text $start $end] ";"] {
        set words [regexp -all -inline {\S+} $entry]
        set index [lsearch -exact $words -]
        if {$index < 0} {
            continue
        }
        set group [lindex $words [expr {$index + 1}]]
        foreach word [lrange $words [expr {$index + 2}] end] {
            if {$word eq "+"} {
                break
            }
            set inst [$block findInst [string map {\\ ""} $word]]
            if {$inst eq "NULL"} {
                set inst [$block findInst $word]
            }
            if {$inst eq "NULL"} {
                continue
            }
            if {$group eq $memory_test_controller} {
                lappend controller_cells [$inst getName]
            } else {
                lappend collar_cells [$inst getName]
            }
        }
    }
}
set controller_cells [lsort -unique $controller_cells]
set collar_cells [lsort -unique $collar_cells]
if {[llength $controller_cells] == 0 || [llength $collar_cells] == 0} {
    error "memory_test_image: no controller or collar cells in $::env(FLOW_DEF)"
}
puts "memory_test_image: [llength $controller_cells] controller cells, [llength $collar_cells] collar cells"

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
    foreach name $::controller_cells {
        gui::highlight_inst $name 0
    }
    foreach name $::collar_cells {
        gui::highlight_inst $name 2
    }
    set width 1000
    if {[info exists ::env(FLOW_IMAGE_WIDTH)]} {
        set width $::env(FLOW_IMAGE_WIDTH)
    }
    save_image -width $width $::env(FLOW_IMAGE)
}
gui::show flow_draw false
