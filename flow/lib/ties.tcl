# ============================================================================
# ties.tcl : constant nets and the buffers behind tie cells
# ============================================================================

proc flow_is_tie {inst} {
    return [string match "*tie*" [[$inst getMaster] getName]]
}

proc flow_is_buffer {inst} {
    return [string match "*_buf_*" [[$inst getMaster] getName]]
}

proc flow_is_inverter {inst} {
    return [string match "*_inv_*" [[$inst getMaster] getName]]
}

proc flow_output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Constant trees: each tie cell's net, followed through the buffers and
# inverters behind it. Returns {cells loads}: the tie cells, buffers and
# inverters of trees that hold more than one load or any such cell, and each
# load pin of those trees with its value.
proc flow_constant_trees {} {
    set cells {}
    set loads {}
    foreach tie [[ord::get_db_block] getInsts] {
        if {![flow_is_tie $tie]} {
            continue
        }
        set value [string match "*tiehi*" [[$tie getMaster] getName]]
        set tree_cells [list $tie]
        set tree_loads {}
        set nets [list [list [flow_output_net $tie] $value]]
        while {[llength $nets]} {
            set next {}
            foreach item $nets {
                lassign $item net level
                if {$net eq "NULL"} {
                    continue
                }
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    if {[flow_is_buffer $inst]} {
                        lappend tree_cells $inst
                        lappend next [list [flow_output_net $inst] $level]
                    } elseif {[flow_is_inverter $inst]} {
                        lappend tree_cells $inst
                        lappend next [list [flow_output_net $inst] [expr {!$level}]]
                    } else {
                        lappend tree_loads [list $iterm $level]
                    }
                }
            }
            set nets $next
        }
        if {[llength $tree_cells] > 1 || [llength $tree_loads] > 1} {
            set cells [concat $cells $tree_cells]
            set loads [concat $loads $tree_loads]
        }
    }
    return [list $cells $loads]
}

# Every load of a shared or buffered constant gets its own tie cell beside
# it, and the old ties, buffers and inverters go. Repairs rebuffer tie nets
# as if they switched (over 600 um with one buf_1 was seen), and the
# timer's limit checks skip constants, while sign-off judges their slew.
# The new tie nets are kept from later repairs. Returns the ties made.
proc flow_retie_constants {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set masters [list [$db findMaster sg13g2_tielo] L_LO [$db findMaster sg13g2_tiehi] L_HI]
    lassign [flow_constant_trees] cells loads

    set index 0
    set made 0
    foreach item $loads {
        lassign $item iterm value
        lassign [lrange $masters [expr {2 * $value}] [expr {2 * $value + 1}]] master pin
        set load [$iterm getInst]
        while {[$block findInst "tie_constant_$index"] ne "NULL"} {
            incr index
        }
        set tie [odb::dbInst_create $block $master "tie_constant_$index"]
        set net [odb::dbNet_create $block "tie_constant_net_$index"]
        lassign [$load getLocation] x y
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        $iterm disconnect
        [$tie findITerm $pin] connect $net
        $iterm connect $net
        incr made
    }

    # The old trees now drive nothing
    set outputs [lmap inst $cells {flow_output_net $inst}]
    foreach inst $cells {
        odb::dbInst_destroy $inst
    }
    foreach net [lsort -unique $outputs] {
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }

    # Later repairs leave every tie net alone
    foreach inst [$block getInsts] {
        if {[flow_is_tie $inst]} {
            set net [flow_output_net $inst]
            if {$net ne "NULL"} {
                $net setDoNotTouch 1
            }
        }
    }
    puts "flow: [llength $cells] cells of shared constant trees replaced by $made tie cells"
    return $made
}
