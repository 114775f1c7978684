source [file join [file dirname [info script]] read_design.tcl]
set corner $::env(VIEWS_CORNER)
foreach library $::env($::env(VIEWS_LIBRARIES)) {
  read_liberty $library
}
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source [file join $::env(PLATFORM_DIR) setRC.tcl]
}
read_sdc $::env(VIEWS_SDC)

# parasitics, those of the corner's file on a routed layout
set spef [file join $::env(VIEWS_DIR) ${design}_$corner.spef]
if {$routed} {
  set_propagated_clock [all_clocks]
  if {![file exists $spef]} {
    error "timing: $spef is missing"
  }
  read_spef $spef
} else {
  estimate_parasitics -placement -spef_file $spef
}

# worst paths of the corner, beside the views
set report [file join $::env(VIEWS_DIR) work timing_$corner.txt]
report_worst_slack -max > $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 1 -format end >> $report
report_checks -path_delay min -group_path_count 1 -format end >> $report

# timing model of the corner, with the derates of the constraints and a guard band on
# every arc
source $::env(VIEWS_TOOL_TCL)
write_derated_model ${design}_$corner $design [file join $::env(VIEWS_DIR) ${design}_$corner.lib] $::env(VIEWS_SDC) \
  $::env(VIEWS_GUARD)
