source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set check $::env(CORRELATE_CHECK)
set delay [dict get {setup max hold min} $check]
set count $::env(CORRELATE_COUNT)
set unit $::env(CORRELATE_UNIT_PS)

# The flow's view is the database after global route, estimated from its global routes as
# the repair there estimates it, in the functional mode, scan_en at 0, where the repair frees
# scan_en.
set ::clock_tree_built 1
read_db $::env(RESULTS_DIR)/5_1_grt.odb
read_sdc $::env(PUM_SDC)
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set_propagated_clock [all_clocks]

# Every figure below is in ps. The flow's unit is that of the kit's libraries, which the
# core clock's period shows.
set period [expr {[get_property [get_clocks clk] period] * $unit}]
if {abs($period - 1000 * $::env(PUM_CLK_PERIOD_NS)) > 0.5} {
  error "correlate_slack: clk has a period of $period ps at $unit ps a unit, not $::env(PUM_CLK_PERIOD_NS) ns"
}
if {![grt::have_routes]} {
  error "correlate_slack: 5_1_grt.odb holds no global routes"
}
if {[env_var_exists_and_non_empty CORRELATE_ESTIMATE_SPEF]} {
  estimate_parasitics -global_routing -spef_file $::env(CORRELATE_ESTIMATE_SPEF)
} else {
  estimate_parasitics -global_routing
}

proc exact {name} {
  return [string map {[ \\[ ] \\] * \\* ? \\?} $name]
}

# the flow's slack at the same endpoints
set table [expr {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE] ? \
  [file tail $::env(LAYER_PARASITICS_FILE)] : "platform's setRC.tcl"}]
set in [open $::env(CORRELATE_ENDPOINTS)]
set header [gets $in]
set rows {}
while {[gets $in line] >= 0} {
  lassign [split $line \t] name signoff
  set pin [get_pins -quiet [exact $name]]
  if {$pin eq ""} {
    set pin [get_ports -quiet [exact $name]]
  }
  if {$pin eq ""} {
    error "correlate_slack: endpoint $name is not in 5_1_grt.odb"
  }
  set path_end [lindex [find_timing_paths -path_delay $delay -to $pin -endpoint_path_count 1] 0]
  if {$path_end eq ""} {
    error "correlate_slack: no $check path to $name in 5_1_grt.odb"
  }
  set start [expr {[get_property [get_property $path_end startpoint] is_port] ? "port" : "register"}]
  lappend rows [list $name $signoff [expr {[get_property $path_end slack] * $unit}] $start]
}
close $in
if {[llength $rows] != $count} {
  error "correlate_slack: [llength $rows] endpoints in $::env(CORRELATE_ENDPOINTS), $count expected"
}

set out [open $::env(CORRELATE_FILE) w]
puts $out "# written by flow/correlate_slack.tcl: $check, corner $::env(CORNERS), sign-off [string range $header 2 end],\
  flow 5_1_grt.odb estimated from global routes with $table, slack in ps"
puts $out [format "%-72s %9s %9s %9s %9s" endpoint signoff flow optimism start]
# Paths from ports count from a register that each timer picks at the mean clock arrival, and
# the two timers may pick different ones, so register paths are also summed apart.
set sum 0.0
set optimistic 0
set worst ""
set worst_register ""
foreach row $rows {
  lassign $row name signoff flow start
  set optimism [expr {$flow - $signoff}]
  set sum [expr {$sum + $optimism}]
  if {$optimism > 10} {
    incr optimistic
  }
  if {$worst eq "" || $optimism > [lindex $worst 0]} {
    set worst [list $optimism $name]
  }
  if {$start eq "register" && ($worst_register eq "" || $optimism > [lindex $worst_register 0])} {
    set worst_register [list $optimism $name]
  }
  puts $out [format "%-72s %9.1f %9.1f %9.1f %9s" $name $signoff $flow $optimism $start]
}
puts $out [format "%s worst_optimism %.1f at %s" $check {*}$worst]
if {$worst_register ne ""} {
  puts $out [format "%s worst_optimism_from_registers %.1f at %s" $check {*}$worst_register]
} else {
  puts $out "$check worst_optimism_from_registers - (every path starts at a port)"
}
puts $out [format "%s mean_optimism %.1f" $check [expr {$sum / [llength $rows]}]]
puts $out [format "%s optimistic_over_10 %d of %d" $check $optimistic [llength $rows]]
close $out
