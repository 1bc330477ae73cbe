# ============================================================================
# crosstalk_extract.tcl : extraction of a final layout with its coupling kept
# ============================================================================
# Run by flow/check_crosstalk.py in OpenROAD from the repository root. Reads
# the final DEF with the flow's LEFs, gives the cut layers the technology
# LEF's resistances and extracts with the kit's rules, as the sign-off
# extracts. write_spef keeps each coupling capacitance as a *CAP entry
# between two nets; the check scales the capacitance for each RC corner.

source flow/spectrum_engine/config.tcl
source flow/lib/design.tcl
source flow/lib/power.tcl

flow_read_lefs
read_def $::env(CROSSTALK_DEF)

foreach row [flow_set_kit_resistances $tech_lef] {
    lassign $row layer database kit
    puts "LAYER_RESISTANCE $layer $database $kit"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(CROSSTALK_RULES)
write_spef $::env(CROSSTALK_SPEF)
puts "CROSSTALK_EXTRACT_DONE"
