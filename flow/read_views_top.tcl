# ============================================================================
# read_views_top.tcl : the block's LEF and one Liberty in a scratch top
# ============================================================================
# A chip owner's first reading of the abstract and of one corner's timing
# view: a top netlist that holds the block alone (READ_TOP_NETLIST, module
# views_top, instance u_block), read with the kit's technology LEF, placed in
# a die with a margin all round. The session reports the placed outline, the
# pins of both views, the view's arcs by role and, with ideal clocks at the
# top ports, the clock-to-output and the setup and hold of a few ports.
#   READ_TECH_LEF, READ_CELL_LEF, READ_LEF, READ_LIB, READ_TOP_NETLIST
#   READ_CLOCKS   {name period ...}; READ_REPORT: file of 'key value' lines

set margin 100.0

read_lef $::env(READ_TECH_LEF)
read_lef $::env(READ_CELL_LEF)
read_lef $::env(READ_LEF)
read_liberty $::env(READ_LIB)
read_verilog $::env(READ_TOP_NETLIST)
link_design views_top

set report [open $::env(READ_REPORT) w]
proc record {key value} {
    puts $::report "$key $value"
    puts "read_views: $key $value"
}

# ----------------------------------------------------------------------------
# Placement of the block
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inst [$block findInst u_block]
if {$inst eq "NULL"} {
    error "read_views: no instance u_block in the scratch top"
}
set master [$inst getMaster]
set width [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list 10 10 [expr {$width + 2 * $margin - 10}] [expr {$height + 2 * $margin - 10}]]
$inst setOrigin [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$inst setPlacementStatus FIRM
set box [$inst getBBox]
record master_class [$master getType]
record placed_box [format "%.3f %.3f %.3f %.3f" [expr {double([$box xMin]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
record block_size [format "%.3f %.3f" $width $height]

set signal_pins 0
set supply_pins 0
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        incr supply_pins
    } else {
        incr signal_pins
    }
}
record lef_signal_pins $signal_pins
record lef_supply_pins $supply_pins
set unconnected 0
foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unconnected
    }
}
record unconnected_signal_pins $unconnected

# ----------------------------------------------------------------------------
# The timing view
# ----------------------------------------------------------------------------
set cell [get_lib_cells -quiet */spectrum_engine]
if {[llength $cell] != 1} {
    error "read_views: the Liberty holds no single cell spectrum_engine"
}
set cell [lindex $cell 0]
set bits 0
foreach port [get_lib_pins -quiet [get_full_name $cell]/*] {
    if {![$port is_bus]} {
        incr bits
    }
}
record liberty_pins $bits
record liberty_area [get_property $cell area]
array set roles {}
foreach arcs [$cell timing_arc_sets] {
    set role [string map {" " _} [$arcs role]]
    incr roles($role)
}
foreach role [lsort [array names roles]] {
    record arcs_$role $roles($role)
}

# Ideal clocks at the top ports; inputs switch at the clock edge
foreach {name period} $::env(READ_CLOCKS) {
    create_clock -name $name -period $period [get_ports $name]
}
set_input_delay 0 -clock clk_dsp [get_ports {iq_valid iq_data[0]}]
set_input_delay 0 -clock clk_fabric [get_ports {ahb_hsel ahb_hwdata[0]}]
set_output_delay 0 -clock clk_dsp [get_ports iq_ready]
set_output_delay 0 -clock clk_fabric [get_ports {ahb_hrdata[0] irq}]

# Clock-to-output: arrival at the output port, earliest and latest
foreach port {iq_ready ahb_hrdata[0] irq} {
    with_output_to_variable text [list report_arrival -digits 4 [get_pins u_block/$port]]
    set times {}
    foreach {all early late} [regexp -all -inline {[rf] ([-0-9.]+):([-0-9.]+)} $text] {
        lappend times $early $late
    }
    if {![llength $times]} {
        error "read_views: no arrival at u_block/$port:\n$text"
    }
    record clock_to_output_$port [format "%.4f %.4f" [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Setup and hold: slack of a path that leaves the top port at the edge
foreach port {iq_valid iq_data[0] ahb_hsel ahb_hwdata[0]} {
    foreach side {max min} {
        set paths [find_timing_paths -to [get_pins u_block/$port] -path_delay $side]
        if {![llength $paths]} {
            error "read_views: no $side path to u_block/$port"
        }
        record slack_${side}_$port [format "%.4f" [get_property [lindex $paths 0] slack]]
    }
}
close $report
