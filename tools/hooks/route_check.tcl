# ============================================================================
# route_check.tcl : router design-rule check of the wires as they stand
# ============================================================================

# Counts the markers of the routed design without routing anything, into
# the report that the flow names
detailed_route -check_only -output_drc $::route_check_report
