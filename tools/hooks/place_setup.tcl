# ============================================================================
# place_setup.tcl : router options for the placement stage
# ============================================================================

# Repairs keep the gates in front of reset pins, so that the placed netlist
# stays provable against the RTL.
set_opt_config -keep_reset_gates 1
