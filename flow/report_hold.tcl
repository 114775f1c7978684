source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb 3_place.sdc

# Timed as the repair times it: over the built tree, with scan_en free, so that the scan
# links count.
set ::clock_tree_built 1
read_sdc $::env(PUM_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
if {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set out [open $::env(REPORT_FILE) w]
set scan_pin $::env(SCAN_DATA_PIN)

# class of a path by its start and end, given as {name is_port}
proc hold_class {start end} {
  lassign $start start_name start_port
  lassign $end end_name end_port
  if {$start_port} {
    foreach {pattern class} {tower_in_* stream_input apb_* apb_input scan_in* scan_port} {
      if {[string match $pattern $start_name]} {
        return $class
      }
    }
    return other_input
  }
  if {$end_port} {
    return output
  }
  if {[string match */$::scan_pin $end_name]} {
    return scan_link
  }
  # register-to-register paths by the unit that they end in
  set end_name [string map {\\ {}} $end_name]
  set start_name [string map {\\ {}} $start_name]
  if {[regexp {^u_framer\.half} $start_name] && [regexp {^u_delay_line\.} $end_name]} {
    return framer_delay_line
  }
  if {[regexp {^u_(regs|apb_bridge)\.} $end_name]} {
    return register_interface
  }
  if {[regexp {^u_sort_network\.} $end_name]} {
    return network
  }
  return other_functional
}
proc pin_key {pin} {
  return [list [get_full_name $pin] [get_property $pin is_port]]
}

# endpoints inside the repair's margin, worst path of each
set ends [find_timing_paths -path_delay min -slack_max $::env(HOLD_SLACK_MARGIN) -group_path_count 100000 -endpoint_path_count 1]
set classes {stream_input apb_input scan_port other_input scan_link framer_delay_line register_interface network other_functional output}
foreach class $classes {
  set count($class) 0
  set worst($class) ""
}
foreach path_end $ends {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  set class [hold_class [pin_key $start] [pin_key $end]]
  set slack [get_property $path_end slack]
  incr count($class)
  if {$worst($class) eq "" || $slack < [lindex $worst($class) 0]} {
    set worst($class) [list $slack $start $end]
  }
}
foreach class $classes {
  set slack [expr {$worst($class) eq "" ? "-" : [format %.4g [lindex $worst($class) 0]]}]
  puts $out "endpoints $class $count($class) worst $slack"
}

# worst path of each class, with the clock paths
foreach class $classes {
  if {$worst($class) eq ""} {
    continue
  }
  lassign $worst($class) slack start end
  puts $out "\nworst $class path"
  with_output_to_variable text {
    report_checks -path_delay min -from $start -to $end -format full_clock_expanded -digits 2
  }
  puts $out $text
}

# hold buffers, by the class of the path that each chain serves
proc is_hold_buffer {inst} {
  return [string match hold* [$inst getName]]
}
proc chain_end {inst} {
  while {1} {
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return ""
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_hold_buffer [$iterm getInst]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          return $iterm
        }
      }
      foreach bterm [$net getBTerms] {
        return $bterm
      }
      return ""
    }
    set inst $next
  }
}
proc chain_start {inst} {
  while {1} {
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] 1]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    # buffers are passed; a gate stands for the ports or registers of its fan-in
    if {[is_hold_buffer $inst] || [regexp {^(input|rebuffer)} [$inst getName]]} {
      continue
    }
    if {[$inst findITerm CLK] ne "NULL"} {
      return [list "[$inst getName]/[[$driver getMTerm] getName]" 0]
    }
    set starts [get_fanin -to [get_pins "[$inst getName]/[[$driver getMTerm] getName]"] -startpoints_only]
    foreach start $starts {
      if {[get_property $start is_port]} {
        return [list [get_full_name $start] 1]
      }
    }
    return [list [get_full_name [lindex $starts 0]] 0]
  }
}
foreach class $classes {
  set buffers($class) 0
  set buffer_area($class) 0.0
}
set unclassified 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} {
    continue
  }
  set end [chain_end $inst]
  set start [chain_start $inst]
  if {$end eq "" || $start eq ""} {
    incr unclassified
    continue
  }
  if {[string match *dbBTerm* $end]} {
    set end_key [list [$end getName] 1]
  } else {
    set end_key [list "[[$end getInst] getName]/[[$end getMTerm] getName]" 0]
  }
  set class [hold_class $start $end_key]
  incr buffers($class)
  set route "[lindex $start 0] -> [lindex $end_key 0]"
  regsub -all {\\?\[[0-9]+\\?\]} $route {[]} route
  dict incr routes($class) $route
  set master [$inst getMaster]
  set buffer_area($class) [expr {$buffer_area($class) + [$master getWidth] * [$master getHeight]}]
}
set microns [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
puts $out ""
foreach class $classes {
  puts $out [format "hold_buffers %s %d area_um2 %.2f" $class $buffers($class) \
    [expr {$buffer_area($class) / $microns / $microns}]]
}
puts $out "hold_buffers unclassified $unclassified"

# where the buffers of each class lie, by bus
foreach class $classes {
  if {![info exists routes($class)]} {
    continue
  }
  puts $out "\nhold buffers of $class, by start and end"
  foreach {route buffer_count} [lsort -stride 2 -index 1 -integer -decreasing $routes($class)] {
    puts $out [format "%6d %s" $buffer_count $route]
  }
}
close $out
