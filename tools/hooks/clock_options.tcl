# ============================================================================
# clock_options.tcl : router options of the clock tree builder
# ============================================================================

# The tree builder spends skew on data paths unless a limit bounds it
set ::cts_options [list -max_skew $::cts_max_skew]
