# ============================================================================
# congestion_image.tcl : routing congestion map of a placed layout
# ============================================================================
# The placed DEF of the global route stage is routed globally again in this
# session, with the flow's layer adjustments, and drawn with the routing
# congestion heat map over the cells and macros.

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/spectrum_engine/config.tcl
source $flow_dir/lib/design.tcl

flow_read_lefs
read_def $::env(FLOW_DEF)

set_routing_layers -signal $routing_layers_signal
set_global_routing_layer_adjustment Metal2 0.0
set_global_routing_layer_adjustment Metal3 0.10
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.10
global_route -allow_congestion

proc flow_draw {} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    gui::set_heatmap Routing rebuild
    save_image -width 800 $::env(FLOW_IMAGE)
}
gui::show flow_draw false
