source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_3_place.odb 6_0_release.sdc
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) a]

# timed as the release's repair timed it: over the built tree, with scan_en free
set ::clock_tree_built 1
read_sdc $::env(PUM_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty HOLD_DELAY_CELLS]} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}

# Released cells keep their size and place: repair may only add buffers, and size the new
# cells of the cones.
set released {}
set list [open $::env(RESULTS_DIR)/eco_release_cells.txt]
foreach line [split [read $list] \n] {
  if {$line ne ""} {
    lassign [split $line \t] name master x y state
    dict set released $name [list $master $x $y $state]
  }
}
close $list
set kept {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    lappend kept [$inst getName]
  }
}
set_dont_touch $kept
foreach name $kept {
  set inst [$block findInst $name]
  if {[$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence "size buffer" \
  -skip_last_gasp -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_last_gasp -skip_cell_moves
report_worst_slack -max
report_worst_slack -min
report_tns

# new buffers legalized around the locked release
detailed_placement
foreach name $kept {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $released $name] 3]
  }
}
check_placement -verbose

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]] && [[$inst getMaster] isCore]} {
    incr added
  }
}
puts $report "cells_after_repair_new $added"
close $report

write_db $::env(RESULTS_DIR)/eco_4_repair.odb
