# ============================================================================
# geometry.tcl : units, grid snapping and row cutting
# ============================================================================

proc flow_dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc flow_um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Nearest point of the grid origin + k * pitch, or the one below (floor) or above (ceil)
proc flow_snap {value origin pitch {mode round}} {
    set steps [expr {($value - $origin) / $pitch}]
    switch $mode {
        floor   { set steps [expr {floor($steps + 1e-6)}] }
        ceil    { set steps [expr {ceil($steps - 1e-6)}] }
        default { set steps [expr {round($steps)}] }
    }
    return [expr {$origin + $steps * $pitch}]
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
# Removes the sites of every row that fall inside a box (um); the pieces left
# and right of it stay as rows of their own.
proc flow_cut_rows {x0 y0 x1 y1 tag} {
    set block [ord::get_db_block]
    set bx0 [flow_dbu $x0]
    set by0 [flow_dbu $y0]
    set bx1 [flow_dbu $x1]
    set by1 [flow_dbu $y1]
    set cut 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= $bx0 || [$box xMin] >= $bx1 || [$box yMax] <= $by0 || [$box yMin] >= $by1} {
            continue
        }
        set site    [$row getSite]
        set step    [$row getSpacing]
        set name    [$row getName]
        set orient  [$row getOrient]
        lassign [$row getOrigin] row_x row_y
        set row_end [expr {$row_x + [$row getSiteCount] * $step}]
        odb::dbRow_destroy $row

        set left_sites [expr {($bx0 - $row_x) / $step}]
        if {$left_sites > 0} {
            odb::dbRow_create $block ${name}_${tag}_w $site $row_x $row_y $orient HORIZONTAL $left_sites $step
        }
        set right_x [expr {$row_x + (($bx1 - $row_x + $step - 1) / $step) * $step}]
        set right_sites [expr {($row_end - $right_x) / $step}]
        if {$right_sites > 0} {
            odb::dbRow_create $block ${name}_${tag}_e $site $right_x $row_y $orient HORIZONTAL $right_sites $step
        }
        incr cut
    }
    return $cut
}
