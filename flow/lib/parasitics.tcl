# ============================================================================
# parasitics.tcl : extraction of routed wires for timing
# ============================================================================

# Extracts the routed wires, writes them as SPEF and reads that back for
# every corner, since timing sees an extraction only through a parasitics
# file. Call it after the database is saved: extraction drops the router's
# patches. Returns the SPEF path.
proc flow_extract {name} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    set path [flow_build_path $name.spef]
    write_spef $path
    foreach corner $::corner_names {
        read_spef -corner $corner $path
    }
    return $path
}
