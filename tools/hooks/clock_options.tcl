# ============================================================================
# clock_options.tcl : router options of the clock tree builder
# ============================================================================

# The tree builder spends skew on data paths unless a limit bounds it, and
# aims its register clock pins at cts_max_slew, a share of the constraints'
# clock slew limit (by default it aims at that limit itself)
set ::cts_options [list -max_skew $::cts_max_skew -max_slew $::cts_max_slew]
