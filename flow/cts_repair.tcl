# port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(PUM_SDC)

# Sign-off times the scan shift with scan_en at 1, and the chains link each flop's output
# straight to the next one's scan input, so scan_en is freed here to give those paths
# their hold repair. test_mode stays at 0: the reset bypass is bounded only in shift.
unset_case_analysis [get_ports scan_en]

# setup and hold at the slow and fast corners
estimate_parasitics -placement
repair_timing_helper
report_tns
report_wns
report_worst_slack -min

# legalize the repair
detailed_placement
check_placement -verbose
