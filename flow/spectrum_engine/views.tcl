# ============================================================================
# views.tcl : abstract LEF or one corner's Liberty view
# ============================================================================
# One view a session: VIEWS_VIEW is "lef" or a corner name. A timing view is
# written with its corner's libraries alone loaded, since with several corners
# in one session every view takes the slow corner's clock-to-output.

set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/spectrum_engine/config.tcl
foreach lib [lsort [glob $flow_dir/lib/*.tcl]] {
    source $lib
}

set view      $::env(VIEWS_VIEW)
set views_dir $::env(VIEWS_DIR)
set final_db  [flow_build_path 6_final.odb]

# ----------------------------------------------------------------------------
# Abstract LEF
# ----------------------------------------------------------------------------
# The notch's routing obstructions are taken off in this session only, so
# that the abstract leaves the notch open and the chip's wires can reach the
# sample pins on its inner edges. The block has no shape in the notch.
if {$view eq "lef"} {
    source [flow_build_path outline.tcl]
    read_db $final_db
    set block [ord::get_db_block]
    set notch_x [flow_dbu $notch_x0]
    set notch_y [flow_dbu $notch_y0]
    set removed 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box xMin] >= $notch_x && [$box yMin] >= $notch_y} {
            odb::dbObstruction_destroy $obstruction
            incr removed
        }
    }
    puts "views: $removed notch obstructions left out of the abstract"

    # Shapes are grown to merge, layer by layer. Blocking every occupied
    # layer over the whole box instead would also close the notch.
    write_abstract_lef [file join $views_dir $design_top.lef]
    exit
}

# ----------------------------------------------------------------------------
# Timing view of one corner
# ----------------------------------------------------------------------------
# The SRAMs' fast view is characterized at -55 C, the cells' at -40 C
array set macro_corner {
    slow_1p08V_125C  slow_1p08V_125C
    typ_1p20V_25C    typ_1p20V_25C
    fast_1p32V_m40C  fast_1p32V_m55C
}
if {![info exists macro_corner($view)]} {
    error "views: no corner $view (one of lef [lsort [array names macro_corner]])"
}

# The cells come from the platform's Liberty, which the layout stages and the
# sign-off timing read too, so the views carry the signed-off delays. The
# kit's own copy is a newer revision with about 0.12 ns less slack at slow.
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $platform_dir/lib/sg13g2_stdcell_$view.lib
foreach master [flow_macro_masters] {
    read_liberty $kit_ref/sg13g2_sram/lib/${master}_$macro_corner($view).lib
}
read_db $final_db

# Functional mode without the input driving cell, which would otherwise be
# counted into every arc of the view, and the wires of the corner's own RC
# extraction (VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF)

set library_name ${design_top}_$view
write_timing_model -library_name $library_name -cell_name $design_top \
    [file join $views_dir $library_name.lib]
puts [format "views: %s, setup %.3f ns, hold %.3f ns" $view [worst_slack -max] [worst_slack -min]]
