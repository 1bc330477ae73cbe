# ============================================================================
# antenna.tcl : diodes on the nets that cross a memory's edge
# ============================================================================

proc flow_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc flow_place_diode {net name x y} {
    set name   [string map {. _ [ _ ] _ / _ \\ ""} $name]
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $::antenna_cell]
    set diode  [odb::dbInst_create $block $master $name]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    set_dont_touch [get_cells [$diode getName]]
    return $diode
}

# The macro abstracts carry no antenna values, so the checker cannot see the
# gates behind an SRAM input, nor that a read-data net reaches its driver only
# through upper metal inside the macro. Each such net gets a diode: beside the
# macro pin for an input, beside every gate it reaches for an output. Inputs
# driven by a tie cell are left out, since the tie's diffusion joins them on
# Metal1. Returns the number of diodes added.
proc flow_protect_macro_nets {} {
    set block [ord::get_db_block]
    set added 0
    foreach macro [$block getInsts] {
        if {[[$macro getMaster] getType] ne "BLOCK"} {
            continue
        }
        set macro_box [$macro getBBox]
        foreach iterm [$macro getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal]} {
                set driver [flow_net_driver $net]
                if {$driver ne "" && [string match *tie* [[[$driver getInst] getMaster] getName]]} {
                    continue
                }
                lassign [$iterm getAvgXY] - x y
                flow_place_diode $net "antenna_[$macro getName]_$pin" $x $y
                incr added
            } elseif {[$iterm isOutputSignal]} {
                set index 0
                foreach load [$net getITerms] {
                    set inst [$load getInst]
                    if {![$load isInputSignal] || [[$inst getMaster] getType] eq "BLOCK"} {
                        continue
                    }
                    lassign [$inst getLocation] x y
                    flow_place_diode $net "antenna_[$macro getName]_${pin}_$index" $x $y
                    incr index
                    incr added
                }
            }
        }
    }
    return $added
}
