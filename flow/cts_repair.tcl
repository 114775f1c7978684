if {[env_var_exists_and_non_empty CTS_DONT_USE]} {
  unset_dont_use [get_lib_cells $::env(CTS_DONT_USE)]
}

# port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(PUM_SDC)

# Sign-off times the scan shift with scan_en at 1, and the chains link each flop's output
# straight to the next one's scan input, so scan_en is freed here to give those paths
# their hold repair. test_mode stays at 0: the reset bypass is bounded only in shift.
unset_case_analysis [get_ports scan_en]

# the tree before its repair, for the hold report
write_db $::env(RESULTS_DIR)/4_1_cts_tree.odb

# setup first, since its resizing of registers moves their clock arrivals
estimate_parasitics -placement
repair_timing_helper -setup

# gated subtrees balanced, and the stream input and tower output registers set
source [file join [file dirname [info script]] clock_balance.tcl]

# delay cells for the hold repair
# The platform's dont-use list bars every cell with an xp size, the kit's delay cells
# among them, and the repair then builds each hold delay from two or three buffers.
if {[env_var_exists_and_non_empty HOLD_DELAY_CELLS]} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}

# hold at the slow and fast corners
estimate_parasitics -placement
repair_timing_helper -hold
report_tns
report_wns
report_worst_slack -min

# legalize the repair
detailed_placement
check_placement -verbose
