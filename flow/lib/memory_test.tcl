# ============================================================================
# memory_test.tcl : fences of the memory test controller and collars
# ============================================================================

# ----------------------------------------------------------------------------
# Members
# ----------------------------------------------------------------------------
# Plain name of an instance: escapes dropped, hierarchy joined by '.'
proc flow_plain_name {inst} {
    return [string map {\\ "" / .} [$inst getName]]
}

# Cells whose names lie below an instance path, such as u_window.u_collar.
# Clock gates stay out of the fences, so that the clock stage can put each
# beside the first buffer of its tree: fenced, the window collar's gate
# drove that buffer across the fence's edge at 0.097 ns of routed slew.
proc flow_cells_below {path} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first "$path." [flow_plain_name $inst]] == 0 && [[$inst getMaster] findMTerm GCLK] eq "NULL"} {
            lappend found $inst
        }
    }
    return $found
}

# Synthesis keeps the names of registers and instantiated cells only. An
# unnamed cell belongs to a unit where every load of its output is a cell of
# that unit, or a macro pin of the unit's own (a collar's BIST pins): the
# unit's fan-in cone is added back from its registers and those pins, level
# by level.
proc flow_absorb_fanin {members macro_pins} {
    set member_of {}
    foreach inst $members {
        dict set member_of [$inst getName] 1
    }
    set pending [concat $members $macro_pins]
    while {[llength $pending]} {
        set next {}
        foreach item $pending {
            set inputs [expr {[string match *dbITerm* $item] ? [list $item] : [$item getITerms]}]
            foreach iterm $inputs {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach driver [[$iterm getNet] getITerms] {
                    if {![$driver isOutputSignal]} {
                        continue
                    }
                    set candidate [$driver getInst]
                    set name [$candidate getName]
                    if {[dict exists $member_of $name] || [string first . [flow_plain_name $candidate]] >= 0
                        || [[$candidate getMaster] getType] ne "CORE" || [flow_is_tie $candidate]} {
                        continue
                    }
                    if {[flow_loads_within $candidate $member_of $macro_pins]} {
                        dict set member_of $name 1
                        lappend members $candidate
                        lappend next $candidate
                    }
                }
            }
        }
        set pending $next
    }
    return $members
}

proc flow_loads_within {inst member_of macro_pins} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach load [$net getITerms] {
            if {$load eq $iterm} {
                continue
            }
            if {[dict exists $member_of [[$load getInst] getName]]} {
                continue
            }
            if {[lsearch -exact $macro_pins $load] >= 0} {
                continue
            }
            return 0
        }
    }
    return 1
}

proc flow_cells_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [flow_um [$master getWidth]] * [flow_um [$master getHeight]]}]
    }
    return $area
}

# Pins of one port of a macro (A or B): its read data and its BIST pins
proc flow_macro_port_pins {macro port} {
    set pins {}
    foreach iterm [$macro getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[string match "${port}_DOUT*" $name] || [string match "${port}_BIST_*" $name]} {
            lappend pins $iterm
        }
    }
    return $pins
}

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------
# A fence is a region with one group per unit; the placer keeps the units'
# cells inside its box and every other cell outside it.
proc flow_create_fence {name box groups} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box {flow_dbu $value}]
    dict for {group members} $groups {
        set group [odb::dbGroup_create $region $group]
        foreach inst $members {
            $group addInst $inst
        }
    }
    return $region
}

proc flow_boxes_overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Boxes that a fence may not overlap: each macro with its keep-out, the
# placement blockages and the fences made so far, in um
proc flow_fence_obstacles {} {
    set block [ord::get_db_block]
    set boxes {}
    dict for {wrapper orient} $::macro_orientation {
        lassign [flow_macro_box $wrapper] x0 y0 x1 y1
        lappend boxes [list [expr {$x0 - $::macro_pin_halo}] [expr {$y0 - $::macro_pin_halo}] \
            [expr {$x1 + $::macro_pin_halo}] [expr {$y1 + $::macro_pin_halo}]]
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {flow_um $value}]
    }
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {flow_um $value}]
        }
    }
    return $boxes
}

# Share of a box that rows cover
proc flow_row_cover {box} {
    lassign $box x0 y0 x1 y1
    set covered 0.0
    foreach row [[ord::get_db_block] getRows] {
        set row_box [$row getBBox]
        set rx0 [expr {max($x0, [flow_um [$row_box xMin]])}]
        set rx1 [expr {min($x1, [flow_um [$row_box xMax]])}]
        set ry0 [expr {max($y0, [flow_um [$row_box yMin]])}]
        set ry1 [expr {min($y1, [flow_um [$row_box yMax]])}]
        if {$rx1 > $rx0 && $ry1 > $ry0} {
            set covered [expr {$covered + ($rx1 - $rx0) * ($ry1 - $ry0)}]
        }
    }
    return [expr {$covered / (($x1 - $x0) * ($y1 - $y0))}]
}

# ----------------------------------------------------------------------------
# Collars
# ----------------------------------------------------------------------------
# Each macro's collars share one strip along the macro's pin edge, just
# outside its pin keep-out, over the span of the ports' read-data and BIST
# pins, and as deep as their cells need at the given fill. Returns the strip
# and the collars' cells by collar.
proc flow_collar_strip {wrapper collars fill} {
    set macro [flow_find_macro $wrapper]
    lassign [flow_macro_box $wrapper] mx0 my0 mx1 my1
    set groups {}
    set x0 1e12
    set x1 -1e12
    set pin_y 0.0
    foreach {collar port} $collars {
        set path $wrapper.$collar
        set pins [flow_macro_port_pins $macro $port]
        if {[llength $pins] == 0} {
            error "flow: macro of $wrapper has no pins of port $port"
        }
        set named [flow_cells_below $path]
        if {[llength $named] == 0} {
            error "flow: no cell below $path"
        }
        dict set groups $path [flow_absorb_fanin $named $pins]
        foreach iterm $pins {
            set box [$iterm getBBox]
            set x0 [expr {min($x0, [flow_um [$box xMin]])}]
            set x1 [expr {max($x1, [flow_um [$box xMax]])}]
            set pin_y [flow_um [$box yMin]]
        }
    }
    set area 0.0
    dict for {path members} $groups {
        set area [expr {$area + [flow_cells_area $members]}]
    }

    set x0 [expr {max($x0, $::core_x0)}]
    set x1 [expr {min($x1, $::core_x1)}]
    set rows [expr {max(2, int(ceil($area / $fill / ($x1 - $x0) / $::row_height)))}]
    set depth [expr {$rows * $::row_height}]
    if {abs($pin_y - $my1) < abs($pin_y - $my0)} {
        set y0 [flow_snap [expr {$my1 + $::macro_pin_halo}] $::core_y0 $::row_height ceil]
        set y1 [expr {$y0 + $depth}]
    } else {
        set y1 [flow_snap [expr {$my0 - $::macro_pin_halo}] $::core_y0 $::row_height floor]
        set y0 [expr {$y1 - $depth}]
    }
    set x0 [flow_snap $x0 $::core_x0 $::site_width floor]
    set x1 [flow_snap $x1 $::core_x0 $::site_width ceil]
    set strip [list $x0 $y0 $x1 $y1]
    foreach obstacle [flow_fence_obstacles] {
        if {[flow_boxes_overlap $strip $obstacle]} {
            error "flow: the collars' strip of $wrapper, $strip, meets a macro, blockage or fence at $obstacle"
        }
    }
    if {[flow_row_cover $strip] < 0.999} {
        error "flow: the collars' strip of $wrapper, $strip, is not all on rows"
    }
    return [list $strip $groups $area]
}

# Channels between two facing pin edges, such as the butterfly channel:
# the space between a macro whose pins face north and the next macro above
# it, where that one's pins face south, over the width that they share, in um
proc flow_macro_pin_edge {wrapper} {
    set macro [flow_find_macro $wrapper]
    lassign [flow_macro_box $wrapper] x0 y0 x1 y1
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set y [flow_um [[$iterm getBBox] yMin]]
            return [expr {abs($y - $y1) < abs($y - $y0) ? "north" : "south"}]
        }
    }
    error "flow: the macro of $wrapper has no signal pin"
}

proc flow_facing_channels {} {
    set channels {}
    dict for {lower orient} $::macro_orientation {
        if {[flow_macro_pin_edge $lower] ne "north"} {
            continue
        }
        lassign [flow_macro_box $lower] lx0 ly0 lx1 ly1
        set nearest {}
        dict for {upper orient} $::macro_orientation {
            lassign [flow_macro_box $upper] ux0 uy0 ux1 uy1
            if {$uy0 <= $ly1 || $ux1 <= $lx0 || $ux0 >= $lx1} {
                continue
            }
            if {$nearest eq "" || $uy0 < [lindex $nearest 1]} {
                set nearest [list $upper $uy0 [expr {max($lx0, $ux0)}] [expr {min($lx1, $ux1)}]]
            }
        }
        if {$nearest ne "" && [flow_macro_pin_edge [lindex $nearest 0]] eq "south"} {
            lassign $nearest upper uy0 x0 x1
            lappend channels [list $x0 $ly1 $x1 $uy0]
        }
    }
    return $channels
}

# ----------------------------------------------------------------------------
# Controller
# ----------------------------------------------------------------------------
# The controller's square fence stands where the summed distance along x and
# y from its centre to the collars' strips is least, among places clear of
# the macros, their keep-outs, the blockages and the strips, on rows. The
# channels between facing pin edges hold the functional logic that reads
# and writes the macros, the block's densest and most critical, so the
# controller, whose wires are neither, stays out of them: at the least
# summed distance, in the butterfly channel, global routing overflowed at
# the fence's edge on both levels. The candidates lie on a grid of the
# given step, cheapest first.
proc flow_controller_box {area fill targets step} {
    set side [expr {sqrt($area / $fill)}]
    set width [flow_snap $side 0.0 $::site_width ceil]
    set height [flow_snap $side 0.0 $::row_height ceil]
    set obstacles [concat [flow_fence_obstacles] [flow_facing_channels]]
    set candidates {}
    for {set x $::core_x0} {$x + $width <= $::core_x1} {set x [expr {$x + $step}]} {
        for {set y $::core_y0} {$y + $height <= $::core_y1} {set y [expr {$y + $step}]} {
            set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
            set clear 1
            foreach obstacle $obstacles {
                if {[flow_boxes_overlap $box $obstacle]} {
                    set clear 0
                    break
                }
            }
            if {!$clear} {
                continue
            }
            set cx [expr {$x + $width / 2.0}]
            set cy [expr {$y + $height / 2.0}]
            set cost 0.0
            foreach target $targets {
                lassign $target tx ty
                set cost [expr {$cost + abs($cx - $tx) + abs($cy - $ty)}]
            }
            lappend candidates [list $cost $box]
        }
    }
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate cost box
        lassign $box x0 y0 x1 y1
        set box [list [flow_snap $x0 $::core_x0 $::site_width] [flow_snap $y0 $::core_y0 $::row_height] \
            [flow_snap $x1 $::core_x0 $::site_width] [flow_snap $y1 $::core_y0 $::row_height]]
        if {[flow_row_cover $box] > 0.999} {
            return [list $box $cost]
        }
    }
    error "flow: no place for a fence of [format %.0f $width] x [format %.0f $height] um"
}

proc flow_box_centre {box} {
    lassign $box x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# ----------------------------------------------------------------------------
# Both
# ----------------------------------------------------------------------------
# Fences every collar beside its macro, then the controller where its wires
# to the collars are shortest; one line a fence in the log
proc flow_fence_memory_test {controller collars_by_macro fill step} {
    set targets {}
    dict for {wrapper collars} $collars_by_macro {
        lassign [flow_collar_strip $wrapper $collars $fill] box groups area
        flow_create_fence ${wrapper}_collars $box $groups
        dict for {path members} $groups {
            lappend targets [flow_box_centre $box]
        }
        lassign $box x0 y0 x1 y1
        puts [format "flow: fence of %-24s %4d cells %8.0f um2 at (%7.2f, %7.2f) - (%7.2f, %7.2f), fill %.2f" \
            [join [dict keys $groups] ,] [llength [concat {*}[dict values $groups]]] $area $x0 $y0 $x1 $y1 \
            [expr {$area / (($x1 - $x0) * ($y1 - $y0))}]]
    }

    set named [flow_cells_below $controller]
    if {[llength $named] == 0} {
        error "flow: no cell below $controller"
    }
    set members [flow_absorb_fanin $named {}]
    set area [flow_cells_area $members]
    lassign [flow_controller_box $area $fill $targets $step] box cost
    flow_create_fence ${controller}_fence $box [dict create $controller $members]
    lassign $box x0 y0 x1 y1
    puts [format "flow: fence of %-24s %4d cells %8.0f um2 at (%7.2f, %7.2f) - (%7.2f, %7.2f), %.0f um to the %d collars" \
        $controller [llength $members] $area $x0 $y0 $x1 $y1 $cost [llength $targets]]
}

# Placed centre of each fenced unit, its cells outside their fence, and the
# controller's summed distance to the collars, as report lines
proc flow_report_fences {controller} {
    set block [ord::get_db_block]
    set lines {}
    set centres {}
    foreach region [$block getRegions] {
        set boundary [lindex [$region getBoundaries] 0]
        foreach group [$region getGroups] {
            set xs 0.0
            set ys 0.0
            set outside 0
            set insts [$group getInsts]
            foreach inst $insts {
                lassign [flow_centre $inst] x y
                set xs [expr {$xs + $x}]
                set ys [expr {$ys + $y}]
                if {$x < [$boundary xMin] || $x > [$boundary xMax] || $y < [$boundary yMin] || $y > [$boundary yMax]} {
                    incr outside
                }
            }
            set count [llength $insts]
            if {$count == 0} {
                continue
            }
            set centre [list [flow_um [expr {$xs / $count}]] [flow_um [expr {$ys / $count}]]]
            dict set centres [$group getName] $centre
            lappend lines [format "%-24s %5d cells, centre (%7.2f, %7.2f), %d outside the fence" \
                [$group getName] $count {*}$centre $outside]
        }
    }
    if {[dict exists $centres $controller]} {
        lassign [dict get $centres $controller] cx cy
        set total 0.0
        set collars 0
        dict for {name centre} $centres {
            if {$name eq $controller} {
                continue
            }
            set total [expr {$total + abs([lindex $centre 0] - $cx) + abs([lindex $centre 1] - $cy)}]
            incr collars
        }
        lappend lines [format "controller to the %d collars: %.0f um summed along x and y" $collars $total]
    }
    return $lines
}
