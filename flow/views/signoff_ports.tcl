namespace eval ports {
  variable patterns {tower_in_* tower_out_* apb_* scan_in* scan_out*}

  proc measured {} {
    variable patterns
    set found {}
    foreach pattern $patterns {
      foreach port [get_ports -quiet $pattern] {
        if {[sta::pin_direction [sta::get_port_pin $port]] in {input output}} {
          lappend found $port
        }
      }
    }
    return $found
  }

  proc slews {port} {
    lmap property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
      format %.6f [get_property $port $property]
    }
  }

  proc worst {side direction port} {
    set from_to [expr {$direction eq "input" ? "-from" : "-to"}]
    sta::find_timing_paths -path_delay $side $from_to $port -group_path_count 1 -endpoint_path_count 1
  }

  proc name {object} {
    expr {$object in {NULL {}} ? "" : [get_full_name $object]}
  }

  # first session, in sign-off's own setting: the slew at each port, the clock of its delay
  # and the load on each output
  proc record_ports {file} {
    set_cmd_units -time ns -capacitance fF
    set out [open $file w]
    foreach clock [all_clocks] {
      puts $out [join [concat clock [name $clock] [slews [get_ports [name [lindex [$clock sources] 0]]]]] \t]
    }
    foreach port [measured] {
      set direction [sta::pin_direction [sta::get_port_pin $port]]
      set end [lindex [worst max $direction $port] 0]
      set clock ""
      if {$end ne ""} {
        set clock [name [get_property $end [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]]]
      }
      set load [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
      puts $out [join [concat port [name $port] $direction [expr {$clock eq "" ? "-" : $clock}] \
        [slews $port] [format %.6f [sta::capacitance_sta_ui $load]]] \t]
    }
    puts $out end
    close $out
  }

  # The second session drops the drivers, port delays and uncertainty of the constraints,
  # and gives each port the slew that it had in the first. Each port path then counts from
  # the clock port's edge, as a Liberty arc does, and every other setting stays as sign-off
  # has it.
  proc drop_port_constraints {} {
    foreach command {set_driving_cell set_input_delay set_output_delay} {
      proc ::$command {args} {}
    }
  }

  proc set_port_constraints {file} {
    set_cmd_units -time ns -capacitance fF
    set channel [open $file]
    set lines [split [read $channel] \n]
    close $channel
    if {[lindex $lines end-1] ne "end"} {
      error "$file ends early"
    }
    foreach line $lines {
      set fields [split $line \t]
      switch -- [lindex $fields 0] {
        clock {
          lassign $fields - name rise_max fall_max rise_min fall_min
          set port [get_ports $name]
        }
        port {
          lassign $fields - name direction clock rise_max fall_max rise_min fall_min
          set port [get_ports $name]
          if {$clock eq "-"} continue
          if {$direction eq "input"} {
            sta::set_input_delay 0 -clock $clock $port
          } else {
            sta::set_output_delay 0 -clock $clock $port
            continue
          }
        }
        default continue
      }
      set_input_transition -rise -max $rise_max $port
      set_input_transition -fall -max $fall_max $port
      set_input_transition -rise -min $rise_min $port
      set_input_transition -fall -min $fall_min $port
    }
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]
  }

  # Setup is what the data needs ahead of the capturing clock edge at its port, hold what it
  # needs after the edge, in the same cycle. An output's times count from the launching edge.
  proc record_arcs {file} {
    set_cmd_units -time ns -capacitance fF
    set out [open $file w]
    foreach port [measured] {
      set direction [sta::pin_direction [sta::get_port_pin $port]]
      foreach side {max min} {
        set end [lindex [worst $side $direction $port] 0]
        if {$end eq "" || [$end is_unconstrained]} continue
        set launch [name [get_property $end startpoint_clock]]
        set capture [name [get_property $end endpoint_clock]]
        if {$launch ne $capture || [$end is_path_delay]} {
          error "[name $port]: its worst $side path runs from $launch to $capture, or under a path delay"
        }
        if {$direction eq "input"} {
          set period [sta::time_sta_ui [[sta::find_clock $capture] period]]
          set slack [sta::time_sta_ui [$end slack]]
          set kind [expr {$side eq "max" ? "setup" : "hold"}]
          set value [expr {$side eq "max" ? $period - $slack : -$slack}]
          set other [name [get_property $end endpoint]]
        } else {
          set kind [expr {$side eq "max" ? "clock_to_output_max" : "clock_to_output_min"}]
          set value [sta::time_sta_ui [$end data_arrival_time]]
          set other [name [get_property $end startpoint]]
        }
        puts $out [join [list arc [name $port] $kind $capture [format %.6f $value] $other] \t]
      }
    }
    puts $out end
    close $out
  }
}
