# setup repair on the global placement, ahead of legalization
estimate_parasitics -placement
repair_timing_helper -setup
report_tns
report_wns
