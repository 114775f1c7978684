source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb

# the project's constraints over the built tree, one corner loaded, as sign-off times it
set ::clock_tree_built 1
read_sdc $::env(PUM_SDC)
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] routed.tcl]
if {$::routed} {
  extract_for_timing $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}

# worst setup paths of each clock, with the clock paths and the cells' drive, and the
# worst 40 endpoints of each
with_output_to_variable text {
  report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {fanout cap slew} -digits 2
}
with_output_to_variable ends {
  report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end -digits 2
}
set out [open $::env(REPORT_FILE) w]
puts $out $text
puts $out $ends
close $out
