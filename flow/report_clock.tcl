source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb

# The project's constraints are read, as sign-off reads them: the flow's copy names the
# slow library, which a session of another corner lacks.
set ::clock_tree_built 1
read_sdc $::env(PUM_SDC)
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] routed.tcl]

# Routed stages are extracted, the others estimated from the placement.
if {$::routed} {
  extract_for_timing $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}

# One corner is loaded in each session, as sign-off times them, so the arrivals are that
# corner's.
set corner $::env(CORNERS)
set out [open $::env(REPORT_FILE) w]

proc pin_time {pin property} {
  set value [get_property $pin $property]
  return [expr {$value eq "" ? 0.0 : $value}]
}

# registers whose data comes from a port or goes to one
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk pclk rst_n presetn scan_en test_mode}} {
    lappend data_inputs $port
  }
}
set port_registers {}
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]] {
  if {[get_property $pin is_port] == 0} {
    lappend port_registers [get_full_name [get_cells -of_objects $pin]]
  }
}
set port_registers [lsort -unique $port_registers]

foreach clock {clk pclk} {
  set arrivals {}
  set port_arrivals {}
  set worst_slew 0.0
  set worst_slew_pin ""
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [pin_time $pin arrival_max_rise]
    set slew [expr {max([pin_time $pin slew_max_rise], [pin_time $pin slew_max_fall])}]
    lappend arrivals $arrival
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin [get_full_name $pin]
    }
    if {[get_full_name [get_cells -of_objects $pin]] in $port_registers} {
      lappend port_arrivals $arrival
    }
  }
  set count [llength $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  set first [tcl::mathfunc::min {*}$arrivals]
  set last [tcl::mathfunc::max {*}$arrivals]
  set offset 0.0
  foreach arrival $port_arrivals {
    set offset [expr {max($offset, abs($arrival - $mean))}]
  }
  puts $out [format "%s %s registers %d latency %.4g to %.4g mean %.4g skew %.4g port_registers %d port_offset %.4g slew %.4g at %s" \
    $corner $clock $count $first $last $mean [expr {$last - $first}] [llength $port_arrivals] $offset \
    $worst_slew $worst_slew_pin]
}

# The stream input registers are led, and the tower output registers set, under gates of
# their own. The skew of the registers outside the led group, the lead of the led ones, the
# offset of the output groups and the largest offset of any other gate's registers from the
# free registers are given for clk.
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [$net getFirstOutput]
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      return [[$driver getInst] getName]
    }
    set net "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set stream_registers {}
foreach pin [get_fanout -from [get_ports tower_in_data*] -endpoints_only] {
  dict set stream_registers [get_full_name [get_cells -of_objects $pin]] 1
}
set output_registers {}
foreach pin [get_fanin -to [get_ports tower_out_*] -startpoints_only] {
  if {![get_property $pin is_port]} {
    dict set output_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
set groups [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  dict lappend groups [clock_gate_of [sta::sta_to_db_inst $cell]] [list [get_full_name $cell] [pin_time $pin arrival_max_rise]]
}
set led {}
set outside {}
set output_gates {}
dict for {gate members} $groups {
  set times [lmap member $members { lindex $member 1 }]
  set others [llength [lmap member $members { expr {[dict exists $stream_registers [lindex $member 0]] ? [continue] : 1} }]]
  if {$gate ne "" && $others == 0} {
    set led [concat $led $times]
    continue
  }
  set outside [concat $outside $times]
  foreach member $members {
    if {$gate ne "" && [dict exists $output_registers [lindex $member 0]]} {
      lappend output_gates $gate
      break
    }
  }
}
set free_mean [mean [lmap member [dict get $groups ""] { lindex $member 1 }]]
set all_mean [mean [concat $led $outside]]
set gate_offset 0.0
set gate_name "-"
set output_offsets {}
dict for {gate members} $groups {
  set times [lmap member $members { lindex $member 1 }]
  if {$gate eq ""} {
    continue
  }
  set offset [expr {[mean $times] - $free_mean}]
  if {$gate in $output_gates} {
    lappend output_offsets [format %.4g $offset]
  } elseif {[dict exists $stream_registers [lindex $members 0 0]]} {
    continue
  } elseif {abs($offset) > abs($gate_offset)} {
    set gate_offset $offset
    set gate_name $gate
  }
}
puts $out [format "%s clk outside_led registers %d skew %.4g led_registers %d lead %.4g output_offsets %s gate_offset %.4g at %s" \
  $corner [llength $outside] [expr {[tcl::mathfunc::max {*}$outside] - [tcl::mathfunc::min {*}$outside]}] \
  [llength $led] [expr {$all_mean - ([llength $led] ? [mean $led] : $all_mean)}] \
  [expr {[llength $output_offsets] ? [join $output_offsets /] : "-"}] $gate_offset $gate_name]

# scan enable tree: its levels and the largest fanout in it
set frontier [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
set level 0
set widest 0
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set widest [expr {max($widest, [llength $loads])}]
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB|sg13g2_buf|sg13g2_inv)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
  }
  set frontier $next
  incr level
}
puts $out "$corner scan_en levels [expr {$level - 1}] largest_fanout $widest"
close $out
