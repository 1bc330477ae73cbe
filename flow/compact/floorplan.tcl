# ============================================================================
# floorplan.tcl : rectangle, macro rows, pins and scan flip-flops
# ============================================================================

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/spectrum_engine/config.tcl
foreach lib [lsort [glob $flow_dir/lib/*.tcl]] {
    source $lib
}
source [flow_build_path outline.tcl]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
flow_read_lefs
flow_read_libraries
read_verilog $::env(FLOW_SYNTH_NETLIST)
link_design $design_top
flow_read_constraints

# ----------------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------------
if {$notch_x0 < $die_width || $notch_y0 < $die_height} {
    error "flow: the compact outline has no notch, but outline.tcl gives one at ($notch_x0, $notch_y0)"
}
initialize_floorplan -site $place_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Tracks on the cells' grid, as on the L
set tech [ord::get_db_tech]
set track_pitch_x [flow_um [[$tech findLayer Metal2] getPitch]]
set track_pitch_y [flow_um [[$tech findLayer Metal1] getPitch]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
lassign [flow_macro_size u_bank_a0]   bank_width bank_height
lassign [flow_macro_size u_overlap]   overlap_width overlap_height
lassign [flow_macro_size u_window]    window_width window_height
lassign [flow_macro_size u_acc_cross] acc_width acc_height

# Columns: every row flush with the core's east edge
set x_acc_auto  [flow_snap [expr {$core_x1 - $acc_width}] $core_x0 $site_width floor]
set x_bank_east [flow_snap [expr {$core_x1 - $bank_width}] $core_x0 $site_width floor]
set x_bank_west [flow_snap [expr {$x_bank_east - $bank_passage - $bank_width}] $core_x0 $site_width floor]
set x_overlap   [flow_snap [expr {$core_x1 - $overlap_width}] $core_x0 $site_width floor]
set x_window    [flow_snap [expr {$x_overlap - $overlap_window_gap - $window_width}] $core_x0 $site_width floor]

# Rows from the south edge: accumulators, spectrum channel, bank row B,
# butterfly channel, bank row A, one keep-out shared by two non-pin edges,
# the overlap row with the pin edges of u_overlap and u_window level
set y_acc       $core_y0
set y_row_b     [flow_snap [expr {$y_acc + $acc_height + $spectrum_channel}] $core_y0 $row_height]
set y_row_a     [flow_snap [expr {$y_row_b + $bank_height + $butterfly_channel}] $core_y0 $row_height]
set y_overlap   [flow_snap [expr {$y_row_a + $bank_height + $macro_halo}] $core_y0 $row_height ceil]
set y_window    [flow_snap [expr {$y_overlap + $overlap_height - $window_height}] $core_y0 $row_height floor]

flow_place_macro u_acc_cross $core_x0     $y_acc
flow_place_macro u_acc_auto  $x_acc_auto  $y_acc
flow_place_macro u_bank_b0   $x_bank_west $y_row_b
flow_place_macro u_bank_b1   $x_bank_east $y_row_b
flow_place_macro u_bank_a0   $x_bank_west $y_row_a
flow_place_macro u_bank_a1   $x_bank_east $y_row_a
flow_place_macro u_window    $x_window    $y_window
flow_place_macro u_overlap   $x_overlap   $y_overlap

# The arrangement must fit the outline and leave the west column open
lassign [flow_macro_box u_acc_cross] - - acc_cross_east acc_north
lassign [flow_macro_box u_acc_auto]  acc_auto_west - - -
lassign [flow_macro_box u_bank_b0]   column_east row_b_south - row_b_north
lassign [flow_macro_box u_bank_a0]   - row_a_south - row_a_north
lassign [flow_macro_box u_window]    window_west - window_east window_north
lassign [flow_macro_box u_overlap]   overlap_west overlap_south overlap_east overlap_north
if {$acc_auto_west - $acc_cross_east < 2 * $macro_halo} {
    error "flow: the accumulators are closer than their keep-outs"
}
if {$overlap_north + $macro_pin_halo > $core_y1} {
    error "flow: no north band is left above the overlap row"
}
if {$overlap_west - $window_east < 2 * $macro_halo || $overlap_east > $core_x1} {
    error "flow: the overlap row does not fit"
}
if {abs($overlap_north - $window_north) > $row_height} {
    error "flow: the pin edges of u_overlap and u_window are not level"
}
if {$column_east - $macro_halo - $core_x0 < 300.0} {
    error "flow: the west column is narrower than 300 um"
}

# Keep-outs, with the wider one along each pin edge
dict for {wrapper orient} $macro_orientation {
    flow_macro_keepout $wrapper
}

# The strip between the accumulators opens only north, so it holds no cells
create_blockage -region [list $acc_cross_east $core_y0 $acc_auto_west [expr {$acc_north + $macro_pin_halo}]]

# The passages between the bank pairs stay free of cells for the wires
# between the bands
lassign [flow_macro_box u_bank_b0] - - passage_west -
lassign [flow_macro_box u_bank_b1] passage_east - - -
create_blockage -region [list $passage_west [expr {$row_b_south - $macro_halo}] \
    $passage_east [expr {$row_b_north + $macro_pin_halo}]]
create_blockage -region [list $passage_west [expr {$row_a_south - $macro_pin_halo}] \
    $passage_east [expr {$row_a_north + $macro_halo}]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Sample stream on the north edge, toward the front end: channel 0 to the
# west of valid and ready, channel 1 to the east, one row centred on the die
set stream_ports [concat [flow_port_bits iq_data 0 31] clk_dsp rst_dsp_n iq_valid iq_ready \
    [flow_port_bits iq_data 32 63]]
set stream_start [flow_row_start [expr {$die_width / 2.0}] [llength $stream_ports] $pin_pitch_north]
flow_place_pin_row $stream_ports north $stream_start $die_height east $pin_pitch_north

# Host bus on the west edge, toward the system bus, centred on the
# butterfly channel beside the west column: outputs to the south, the
# fabric clock in the middle and inputs to the north
set ahb_ports [concat ahb_hresp ahb_hreadyout [flow_port_bits ahb_hrdata 0 31] irq \
    clk_fabric rst_fabric_n ahb_hsel ahb_hwrite ahb_hready \
    [flow_port_bits ahb_htrans 0 1] [flow_port_bits ahb_hsize 0 2] \
    [flow_port_bits ahb_haddr 0 15] [flow_port_bits ahb_hwdata 0 31]]
# The pins keep the places that the rows of release 1.6 gave them: where a
# level's settings move a channel, pin_spectrum_channel and
# pin_butterfly_channel give the channels that the pins are placed from
set pin_spectrum  [expr {[info exists pin_spectrum_channel] ? $pin_spectrum_channel : $spectrum_channel}]
set pin_butterfly [expr {[info exists pin_butterfly_channel] ? $pin_butterfly_channel : $butterfly_channel}]
if {$pin_spectrum != $spectrum_channel || $pin_butterfly != $butterfly_channel} {
    set pin_row_b   [flow_snap [expr {$y_acc + $acc_height + $pin_spectrum}] $core_y0 $row_height]
    set pin_row_a   [flow_snap [expr {$pin_row_b + $bank_height + $pin_butterfly}] $core_y0 $row_height]
    set pin_overlap [flow_snap [expr {$pin_row_a + $bank_height + $macro_halo}] $core_y0 $row_height ceil]
    set pin_rows [dict create row_b_south $pin_row_b row_b_north [expr {$pin_row_b + $bank_height}] \
        row_a_south $pin_row_a overlap_north [expr {$pin_overlap + $overlap_height}]]
} else {
    set pin_rows [dict create row_b_south $row_b_south row_b_north $row_b_north \
        row_a_south $row_a_south overlap_north $overlap_north]
}
puts "flow: pins placed from rows $pin_rows"
set butterfly_mouth [expr {([dict get $pin_rows row_b_north] + [dict get $pin_rows row_a_south]) / 2.0}]
set ahb_start [flow_row_start $butterfly_mouth [llength $ahb_ports] $pin_pitch_west]
lassign [flow_place_pin_row $ahb_ports west 0.0 $ahb_start north $pin_pitch_west] - ahb_end

# Test ports on the west edge, each chain's ends beside the band that its
# flip-flops are expected in: chains 0 and 1 at the mouth of the spectrum
# channel, the fabric chain, scan enable, test mode and chains 2 and 3 just
# north of the host bus, chains 4 to 6 at the mouth of the north band
proc compact_chain_ports {chains} {
    set ports {}
    foreach chain $chains {
        lappend ports "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    return $ports
}

set spectrum_mouth [expr {($acc_north + [dict get $pin_rows row_b_south]) / 2.0}]
set south_chain_ports [compact_chain_ports {0 1}]
flow_place_pin_row $south_chain_ports west 0.0 \
    [flow_row_start $spectrum_mouth [llength $south_chain_ports] $pin_pitch_west] north $pin_pitch_west

set middle_test_ports [concat [compact_chain_ports 7] $scan_enable_port test_mode [compact_chain_ports {2 3}]]
flow_place_pin_row $middle_test_ports west 0.0 [expr {$ahb_end + $pin_pitch_west}] north $pin_pitch_west

set north_mouth [expr {([dict get $pin_rows overlap_north] + $core_y1) / 2.0}]
set north_chain_ports [compact_chain_ports {4 5 6}]
flow_place_pin_row $north_chain_ports west 0.0 \
    [flow_row_start $north_mouth [llength $north_chain_ports] $pin_pitch_west] north $pin_pitch_west

# Every port must have a pin
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        error "flow: port [$bterm getName] has no pin"
    }
}

# ----------------------------------------------------------------------------
# Scan flip-flops
# ----------------------------------------------------------------------------
# Swapped before the power grid is built; the chains are stitched after the
# first global placement
scan_swap_flops $scan_cell_map

# ----------------------------------------------------------------------------
# Memory test
# ----------------------------------------------------------------------------
# A level with the memory test fences each macro's collars along its pin
# edge and the controller where its wires to them are shortest, once the
# scan flip-flops have their final size (flow/lib/memory_test.tcl)
if {[info exists memory_test_collars]} {
    flow_fence_memory_test $memory_test_controller $memory_test_collars $memory_test_fill $memory_test_grid_step
}

flow_save_stage 1_floorplan
