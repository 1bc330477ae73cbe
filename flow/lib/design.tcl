# ============================================================================
# design.tcl : load and save the design between stages
# ============================================================================

# Build folder and the hooks folder of the tool, both from the environment
proc flow_build_path {name} {
    return [file join $::env(FLOW_BUILD) $name]
}

proc flow_hook {name} {
    if {![info exists ::env(FLOW_HOOKS)]} {
        return
    }
    set path [file join $::env(FLOW_HOOKS) $name.tcl]
    if {[file exists $path]} {
        puts "flow: hook $name"
        uplevel #0 [list source $path]
    }
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The kit's own SRAM views come first: the flow platform's copies of some
# Liberty files give the read data a capacitance limit of 6.4e-14 pF.
proc flow_macro_file {master kind {suffix ""}} {
    set name $master$suffix
    foreach dir [list $::sram_dir/$kind $::platform_dir/$kind] {
        set path [file join $dir $name.$kind]
        if {[file exists $path]} {
            return $path
        }
    }
    error "flow: no $kind view of $master"
}

proc flow_macro_masters {} {
    return [lsort -unique [dict values $::macro_masters]]
}

proc flow_read_lefs {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach master [flow_macro_masters] {
        read_lef [flow_macro_file $master lef]
    }
}

proc flow_read_libraries {} {
    define_corners {*}$::corner_names
    foreach corner $::corner_names {
        read_liberty -corner $corner \
            $::platform_dir/lib/sg13g2_stdcell_$::corner_suffix($corner,cells).lib
        foreach master [flow_macro_masters] {
            read_liberty -corner $corner \
                [flow_macro_file $master lib _$::corner_suffix($corner,macros)]
        }
    }
}

proc flow_read_constraints {} {
    read_sdc $::env(FLOW_SDC)
    source $::rc_script
    set_dont_use $::dont_use_cells
}

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
proc flow_open_stage {stage} {
    flow_read_libraries
    read_db [flow_build_path $stage.odb]
    flow_read_constraints
}

proc flow_save_stage {stage} {
    write_db [flow_build_path $stage.odb]
    write_def [flow_build_path $stage.def]
    puts "flow: saved $stage"
}
