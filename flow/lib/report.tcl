# ============================================================================
# report.tcl : timing summary and worst paths by group
# ============================================================================

# Endpoints or startpoints of one report group, as report_checks options
proc flow_group_options {kind patterns} {
    switch $kind {
        from_ports {
            return [list [list -from [get_ports $patterns]]]
        }
        ports {
            set inputs  [get_ports -quiet $patterns -filter "direction == input"]
            set outputs [get_ports -quiet $patterns -filter "direction == output"]
            return [list [list -from $inputs] [list -to $outputs]]
        }
        from_macros {
            set macros {}
            dict for {wrapper master} $::macro_masters {
                if {[string match $patterns $wrapper]} {
                    lappend macros [[flow_find_macro $wrapper] getName]
                }
            }
            return [list [list -from [get_cells $macros]]]
        }
        to_macros {
            set macros {}
            dict for {wrapper master} $::macro_masters {
                if {[string match $patterns $wrapper]} {
                    lappend macros [[flow_find_macro $wrapper] getName]
                }
            }
            return [list [list -to [get_cells $macros]]]
        }
        to_registers {
            set registers {}
            foreach cell [all_registers -cells] {
                set name [get_full_name $cell]
                foreach pattern $patterns {
                    if {[string match $pattern $name]} {
                        lappend registers $cell
                        break
                    }
                }
            }
            if {[llength $registers] == 0} {
                return {}
            }
            return [list [list -to $registers]]
        }
    }
    error "flow: unknown report group kind $kind"
}

# Setup at the given corner: WNS, TNS, the worst paths, and the worst path
# of each group of the settings
proc flow_report_timing {path corner} {
    set summary {}
    report_worst_slack -max -digits 3 > $path
    report_tns -max -digits 3 >> $path
    lappend summary [format "%-14s %9.3f ns" WNS [worst_slack -max -corner $corner]]
    lappend summary [format "%-14s %9.3f ns" TNS [total_negative_slack -max -corner $corner]]

    report_checks -path_delay max -corner $corner -group_path_count $::report_path_count \
        -format end >> $path
    report_checks -path_delay max -corner $corner -group_path_count $::report_path_count \
        -fields {slew cap fanout} -digits 3 >> $path

    dict for {group query} $::report_groups {
        lassign $query kind patterns
        set options [flow_group_options $kind $patterns]
        if {[llength $options] == 0} {
            lappend summary [format "%-14s %9s    no such registers" $group -]
            continue
        }
        set worst ""
        foreach option $options {
            set paths [find_timing_paths {*}$option -path_delay max -corner $corner -group_path_count 1]
            foreach timing_path $paths {
                set slack [get_property $timing_path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            report_checks {*}$option -path_delay max -corner $corner -fields {slew cap fanout} -digits 3 >> $path
        }
        if {$worst eq ""} {
            lappend summary [format "%-14s %9s    no path" $group -]
        } else {
            lappend summary [format "%-14s %9.3f ns" $group $worst]
        }
    }
    return $summary
}

# Markers in a router or congestion report (one "violation type" line
# each); a missing report is an error, never a zero
proc flow_count_markers {path} {
    if {![file exists $path]} {
        error "flow: no report $path"
    }
    set count 0
    set report [open $path r]
    while {[gets $report line] >= 0} {
        if {[string match "violation type*" $line]} {
            incr count
        }
    }
    close $report
    return $count
}

# Router check of the wires as they stand, by the tool's hook, into a report
# under the build folder; returns the number of markers
proc flow_check_routes {name} {
    set ::route_check_report [file normalize [flow_build_path $name.drc.rpt]]
    file delete $::route_check_report
    flow_hook route_check
    return [flow_count_markers $::route_check_report]
}
