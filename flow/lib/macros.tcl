# ============================================================================
# macros.tcl : find and place the memory macros
# ============================================================================

# The block macro below a wrapper instance, such as u_bank_a0 -> its u_macro.
# Flat netlists join the hierarchy with '.' or '/', so both are accepted.
proc flow_find_macro {wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} {
            continue
        }
        set path [split [string map {\\ ""} [$inst getName]] "./"]
        if {[lsearch -exact $path $wrapper] >= 0 && [lindex $path end] eq $::macro_child} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "flow: [llength $found] macros found below $wrapper"
    }
    return [lindex $found 0]
}

proc flow_macro_size {wrapper} {
    set master [[flow_find_macro $wrapper] getMaster]
    return [list [flow_um [$master getWidth]] [flow_um [$master getHeight]]]
}

# Places a macro with its lower left corner on the row and site grid of the
# core, and fixes it
proc flow_place_macro {wrapper x y} {
    set inst   [flow_find_macro $wrapper]
    set orient [dict get $::macro_orientation $wrapper]
    set x [flow_snap $x $::core_x0 $::site_width]
    set y [flow_snap $y $::core_y0 $::row_height]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "flow: %-12s %-8s at (%9.2f, %9.2f) %s" $wrapper [$inst getName] $x $y $orient]
    return [list $x $y]
}

# Outline of a placed macro in um
proc flow_macro_box {wrapper} {
    set box [[flow_find_macro $wrapper] getBBox]
    return [list [flow_um [$box xMin]] [flow_um [$box yMin]] [flow_um [$box xMax]] [flow_um [$box yMax]]]
}

# Cuts the rows under a macro and its halo, with the wider halo on the pin
# edge (north for MX, south for R0)
proc flow_macro_keepout {wrapper} {
    lassign [flow_macro_box $wrapper] x0 y0 x1 y1
    set south $::macro_halo
    set north $::macro_halo
    if {[dict get $::macro_orientation $wrapper] eq "MX"} {
        set north $::macro_pin_halo
    } else {
        set south $::macro_pin_halo
    }
    flow_cut_rows [expr {$x0 - $::macro_halo}] [expr {$y0 - $south}] \
        [expr {$x1 + $::macro_halo}] [expr {$y1 + $north}] $wrapper
}
