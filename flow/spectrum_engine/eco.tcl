# ============================================================================
# eco.tcl : changes to a frozen routed database
# ============================================================================
# Written once the design is routed and frozen.
