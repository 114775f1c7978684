# laypnr's trial route of the placed design, without timing: whether it routes clean, and
# where the crowded places are
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
source $::env(FASTROUTE_TCL)
set clean [check_routability -report_file $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_congestion.rpt]
set channel [open $::env(REPORT_FILE) w]
puts $channel "routes_clean [expr {$clean ? "yes" : "no"}]"
close $channel
