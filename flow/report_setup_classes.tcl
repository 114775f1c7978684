source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb

# the project's constraints, one corner loaded, as sign-off times it, over the built tree
# once there is one
set tree_built [string match {[456]_*} $::env(REPORT_STAGE)]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $::env(PUM_SDC)
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
if {$tree_built} {
  set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] routed.tcl]
}
# REPORT_SPEF names sign-off's parasitics of the same layout, read in place of the flow's
# own extraction
if {[env_var_exists_and_non_empty REPORT_SPEF]} {
  read_spef $::env(REPORT_SPEF)
  set parasitics "sign-off's [file tail $::env(REPORT_SPEF)]"
} elseif {$::routed} {
  extract_for_timing $::env(RCX_RULES)
  set parasitics extracted
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics global_routing
} else {
  estimate_parasitics -placement
  set parasitics placement
}

# class of a path by its start and end, given as {name is_port}
# Scan links are timed in the shift mode alone, since the functional mode holds scan_en at 0.
proc setup_class {start end} {
  lassign $start start_name start_port
  lassign $end end_name end_port
  if {$start_port && [string match tower_in_* $start_name]} {
    return input_hop
  }
  if {$end_port && [string match tower_out_* $end_name]} {
    return output_hop
  }
  if {($start_port && [string match apb_* $start_name]) || ($end_port && [string match apb_* $end_name])} {
    return apb
  }
  foreach {pattern class} {
    u_area_multiply.pileup* multiply
    u_area_multiply.weight* look_ahead
    u_eta_smoother.density* smoother
    u_eta_smoother.* look_ahead
    u_median.* median
    u_sort_network.reduction* reductions_n6_n7
    u_sort_network.half* network_stages
    u_regs.event_count* counters
    u_regs.frame_errors* counters
    u_regs.saturation_count* counters
    u_regs.* apb
    u_apb_bridge.* apb
  } {
    if {[string match $pattern $end_name]} {
      return $class
    }
  }
  return other
}
proc pin_key {pin} {
  return [list [get_full_name $pin] [get_property $pin is_port]]
}

# endpoints under the margin, worst path of each
set margin [expr {[info exists ::env(REPORT_SLACK_MAX)] ? $::env(REPORT_SLACK_MAX) : 0}]
set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1]
set classes {multiply network_stages reductions_n6_n7 median look_ahead smoother input_hop output_hop apb
  counters other}
foreach class $classes {
  set count($class) 0
  set failing($class) 0
  set total($class) 0.0
  set worst($class) ""
}
foreach path_end $ends {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set class [setup_class [pin_key $start] [pin_key $end]]
  set slack [get_property $path_end slack]
  incr count($class)
  if {$slack < 0} {
    incr failing($class)
    set total($class) [expr {$total($class) + $slack}]
  }
  if {$worst($class) eq "" || $slack < [lindex $worst($class) 0]} {
    set worst($class) [list $slack $start $end]
  }
}

set out [open $::env(REPORT_FILE) w]
puts $out "# written by flow/report_setup_classes.tcl (make setup-classes-BUILD)"
puts $out "stage $::env(REPORT_STAGE) corner slow parasitics $parasitics margin $margin"
puts $out [format "%-18s %9s %9s %9s %9s" class worst tns failing under_margin]
foreach class $classes {
  set slack [expr {$worst($class) eq "" ? "-" : [format %.1f [lindex $worst($class) 0]]}]
  puts $out [format "%-18s %9s %9.1f %9d %9d" $class $slack $total($class) $failing($class) $count($class)]
}
set all_tns 0.0
set all_failing 0
foreach class $classes {
  set all_tns [expr {$all_tns + $total($class)}]
  incr all_failing $failing($class)
}
puts $out [format "setup_wns %.1f failing %d tns %.1f" [worst_slack -max] $all_failing $all_tns]

# worst path of each class, with the clock paths and the cells' drive
foreach class $classes {
  if {$worst($class) eq ""} {
    continue
  }
  lassign $worst($class) slack start end
  puts $out "\nworst $class path"
  with_output_to_variable text {
    report_checks -path_delay max -from $start -to $end -format full_clock_expanded \
      -fields {fanout cap slew} -digits 1
  }
  puts $out $text
}
close $out
