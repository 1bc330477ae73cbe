# ============================================================================
# pins.tcl : pin rows along the outline's edges
# ============================================================================

# Bits of a bus port from low to high, or the port itself
proc flow_port_bits {name {low ""} {high ""}} {
    if {$low eq ""} {
        return [list $name]
    }
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Places ports one after the other along an edge, starting at (x, y) and
# stepping by pitch in the direction given (east, west, north or south).
# The edge side tells on which side of the edge line the pin shape lies, so
# that it stays inside the outline: a pin on an edge facing north or south
# is a vertical stub on the vertical layer, and so on. The first position and
# the pitch are put on the layer's track grid, so every pin lies on a track.
proc flow_place_pin_row {ports edge_faces x y direction pitch} {
    set tech [ord::get_db_tech]
    if {$edge_faces in {north south}} {
        set layer_name $::pin_layer_horizontal_edge
    } else {
        set layer_name $::pin_layer_vertical_edge
    }
    set layer [$tech findLayer $layer_name]
    set width [flow_um [$layer getWidth]]
    set depth $::pin_depth

    # Track grid across the pin: x for a vertical layer, y for a horizontal one
    if {$edge_faces in {north south}} {
        set x [flow_snap $x 0.0 $::track_pitch_x]
        set pitch [flow_snap $pitch 0.0 $::track_pitch_x]
    } else {
        set y [flow_snap $y 0.0 $::track_pitch_y]
        set pitch [flow_snap $pitch 0.0 $::track_pitch_y]
    }

    switch $edge_faces {
        west  { set size [list $depth $width]; set dx [expr {$depth / 2.0}];  set dy 0.0 }
        east  { set size [list $depth $width]; set dx [expr {-$depth / 2.0}]; set dy 0.0 }
        south { set size [list $width $depth]; set dx 0.0; set dy [expr {$depth / 2.0}] }
        north { set size [list $width $depth]; set dx 0.0; set dy [expr {-$depth / 2.0}] }
    }
    switch $direction {
        east  { set step_x $pitch;  set step_y 0.0 }
        west  { set step_x -$pitch; set step_y 0.0 }
        north { set step_x 0.0; set step_y $pitch }
        south { set step_x 0.0; set step_y -$pitch }
    }

    foreach port $ports {
        if {[[ord::get_db_block] findBTerm $port] eq "NULL"} {
            error "flow: no port $port"
        }
        place_pin -pin_name $port -layer $layer_name \
            -location [list [expr {$x + $dx}] [expr {$y + $dy}]] -pin_size $size
        set x [expr {$x + $step_x}]
        set y [expr {$y + $step_y}]
    }
    return [list $x $y]
}

# Start of a row of n pins centred on a point of an edge
proc flow_row_start {centre count pitch} {
    return [expr {$centre - ($count - 1) * $pitch / 2.0}]
}
