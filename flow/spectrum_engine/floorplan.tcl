# ============================================================================
# floorplan.tcl : L outline, macros, pins and scan flip-flops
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
# The die is the L's bounding box; the notch is cut out below by rows,
# placement and routing keep-outs.
initialize_floorplan -site $place_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# Tracks on the cells' grid: vertical layers at the site width, horizontal
# layers at a ninth of the row height, both from the die's corner
set tech [ord::get_db_tech]
set track_pitch_x [flow_um [[$tech findLayer Metal2] getPitch]]
set track_pitch_y [flow_um [[$tech findLayer Metal1] getPitch]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2

# ----------------------------------------------------------------------------
# Notch
# ----------------------------------------------------------------------------
# The core keeps its margin along the notch's inner edges, where the sample
# pins lie
set core_notch_x0 [expr {$notch_x0 - $core_margin_x}]
set core_notch_y0 [expr {$notch_y0 - $core_margin_y}]
flow_cut_rows $core_notch_x0 $core_notch_y0 $die_width $die_height notch
create_blockage -region [list $notch_x0 $notch_y0 $die_width $die_height]

# Routing obstruction on every metal layer, signal and supply alike. On the
# pin layers it starts one spacing past the inner edges, so that the sample
# pins along them keep their distance from it.
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set gap 0.0
    if {[$layer getName] in [list $pin_layer_vertical_edge $pin_layer_horizontal_edge]} {
        set gap [flow_um [$layer getSpacing]]
    }
    create_obstruction -layer [$layer getName] \
        -region [list [expr {$notch_x0 + $gap}] [expr {$notch_y0 + $gap}] $die_width $die_height]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
lassign [flow_macro_size u_bank_a0]   bank_width bank_height
lassign [flow_macro_size u_overlap]   overlap_width overlap_height
lassign [flow_macro_size u_window]    window_width window_height
lassign [flow_macro_size u_acc_cross] acc_width acc_height

# West column heights: bank row A, butterfly channel, bank row B, centre
# band, spectrum accumulators with the spectrum channel between them
set core_height       [expr {$core_y1 - $core_y0}]
set free_height       [expr {$core_height - 2 * $bank_height - 2 * $acc_height}]
set butterfly_channel [expr {$free_height * $butterfly_channel_share}]
set spectrum_channel  [expr {$free_height * $spectrum_channel_share}]

set x_west      $core_x0
set x_pair_east [expr {$x_west + $bank_width + $bank_passage}]
set x_window    [expr {$x_pair_east + $bank_width + $bank_passage}]
set x_overlap   [flow_snap [expr {$core_x1 - $overlap_width}] $core_x0 $site_width floor]
set y_row_a     $core_y0
set y_row_b     [expr {$y_row_a + $bank_height + $butterfly_channel}]
set y_acc_auto  [flow_snap [expr {$core_y1 - $acc_height}] $core_y0 $row_height floor]
set y_acc_cross [expr {$y_acc_auto - $spectrum_channel - $acc_height}]

# Bank row A and the overlap buffer on the south edge, pins north
flow_place_macro u_bank_a0 $x_west      $y_row_a
flow_place_macro u_bank_a1 $x_pair_east $y_row_a
flow_place_macro u_overlap $x_overlap   $y_row_a

# Bank row B and the window table, pins south into the same channels
flow_place_macro u_bank_b0 $x_west      $y_row_b
flow_place_macro u_bank_b1 $x_pair_east $y_row_b
flow_place_macro u_window  $x_window    $y_row_b

# Accumulators on the west edge below the notch's height, pins facing each other
flow_place_macro u_acc_cross $x_west $y_acc_cross
flow_place_macro u_acc_auto  $x_west $y_acc_auto

# The arrangement must fit the outline
lassign [flow_macro_box u_bank_a1]   - - a1_east -
lassign [flow_macro_box u_overlap]   overlap_west - - overlap_north
lassign [flow_macro_box u_window]    window_west - window_east window_north
lassign [flow_macro_box u_bank_b1]   - - - row_b_north
lassign [flow_macro_box u_acc_cross] - acc_cross_south acc_east acc_cross_north
lassign [flow_macro_box u_acc_auto]  - acc_auto_south - -
if {$a1_east + $bank_passage > $overlap_west} {
    error "flow: bank a1 and the overlap buffer overlap the passage between them"
}
if {$window_east + $macro_halo > $core_x1 || $window_north + $macro_halo > $core_notch_y0} {
    error "flow: the window table does not fit below the notch"
}
if {$acc_east + $macro_halo > $core_notch_x0} {
    error "flow: the accumulators reach into the notch"
}
if {$acc_cross_south - $macro_halo < $row_b_north + $macro_halo} {
    error "flow: no centre band is left between bank row B and the accumulators"
}

# Halos, with the wider one along each pin edge
dict for {wrapper orient} $macro_orientation {
    flow_macro_keepout $wrapper
}

# The passages through bank row B stay free of cells for the separation
# unit's read wires
lassign [flow_macro_box u_bank_b0] - row_b_south b0_east -
lassign [flow_macro_box u_bank_b1] b1_west - b1_east -
set passage_south [expr {$row_b_south - $macro_pin_halo}]
set passage_north [expr {$row_b_north + $macro_halo}]
create_blockage -region [list $b0_east $passage_south $b1_west $passage_north]
create_blockage -region [list $b1_east $passage_south $window_west $passage_north]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Sample stream on the notch's inner edges: channel 0 with the clock and
# reset on the horizontal edge, channel 1 on the vertical edge, valid and
# ready at the inner corner
set notch_horizontal [concat iq_valid clk_dsp rst_dsp_n [flow_port_bits iq_data 0 31]]
set notch_vertical   [concat iq_ready [flow_port_bits iq_data 32 63]]
flow_place_pin_row $notch_horizontal north \
    [expr {$notch_x0 + $pin_corner_offset}] $notch_y0 east $pin_pitch_notch
flow_place_pin_row $notch_vertical east \
    $notch_x0 [expr {$notch_y0 + $pin_corner_offset}] north $pin_pitch_notch

# Host bus on the west edge, outputs to the south, the fabric clock in the
# middle and inputs to the north, spread over the band that the system bus
# arrives at
set ahb_ports [concat ahb_hresp ahb_hreadyout [flow_port_bits ahb_hrdata 0 31] irq \
    clk_fabric rst_fabric_n ahb_hsel ahb_hwrite ahb_hready \
    [flow_port_bits ahb_htrans 0 1] [flow_port_bits ahb_hsize 0 2] \
    [flow_port_bits ahb_haddr 0 15] [flow_port_bits ahb_hwdata 0 31]]
lassign $ahb_band_reference ahb_south ahb_north reference_height
set ahb_south [expr {$ahb_south * $die_height / $reference_height}]
set ahb_north [expr {$ahb_north * $die_height / $reference_height}]
set ahb_pitch [flow_snap [expr {($ahb_north - $ahb_south) / ([llength $ahb_ports] - 1)}] 0.0 $track_pitch_y floor]
set ahb_start [flow_row_start [expr {($ahb_south + $ahb_north) / 2.0}] [llength $ahb_ports] $ahb_pitch]
lassign [flow_place_pin_row $ahb_ports west 0.0 $ahb_start north $ahb_pitch] - ahb_end

# Test ports: the fabric chain's ends, scan enable and test mode just north
# of the host bus; the clk_dsp chains' ends at the west mouths of the
# butterfly channel (chains 0 to 3) and the spectrum channel (chains 4 to 6)
set test_ports [list scan_in\[7\] scan_out\[7\] $scan_enable_port test_mode]
flow_place_pin_row $test_ports west 0.0 [expr {$ahb_end + $pin_pitch_west}] north $pin_pitch_west

set south_chain_ports {}
foreach chain {0 1 2 3} {
    lappend south_chain_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lassign [flow_macro_box u_bank_a0] - - - row_a_north
set butterfly_mouth [expr {($row_a_north + $row_b_south) / 2.0}]
flow_place_pin_row $south_chain_ports west 0.0 \
    [flow_row_start $butterfly_mouth [llength $south_chain_ports] $pin_pitch_west] north $pin_pitch_west

set north_chain_ports {}
foreach chain {4 5 6} {
    lappend north_chain_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set spectrum_mouth [expr {($acc_cross_north + $acc_auto_south) / 2.0}]
flow_place_pin_row $north_chain_ports west 0.0 \
    [flow_row_start $spectrum_mouth [llength $north_chain_ports] $pin_pitch_west] north $pin_pitch_west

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
