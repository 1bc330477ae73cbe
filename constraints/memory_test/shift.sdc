# ============================================================================
# shift.sdc : memory test levels, scan shift constraints
# ============================================================================

# Both clocks run at 40 ns in this mode, which covers the collars' compare in
# one cycle, so the mode needs no exception of its own.
source [file join [file dirname [info script]] .. shift.sdc]
