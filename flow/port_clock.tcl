if {![env_var_exists_and_non_empty PORT_CLOCK_LEAD]} {
  return
}
set block [ord::get_db_block]

proc pin_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  return [expr {$value eq "" ? 0.0 : $value}]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# the net at the input of a tree buffer or gate
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# the clock gate above a register, through the tree's buffers
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [$net getFirstOutput] ne "NULL"} {
    set driver [$net getFirstOutput]
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      return [$driver getInst]
    }
    set net [input_net [$driver getInst]]
  }
  return ""
}

# registers below a clock gate
proc gated_registers {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend found $inst
        } else {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Registers that take the stream's data straight from its ports hold it against a zero
# minimum input delay counted from the mean clock arrival, while their own clock carries
# the late derate over the whole tree and the mean the early one. Their clock gates are
# moved up the tree, one level at a time, until those registers are clocked
# PORT_CLOCK_LEAD ahead of the mean, so that the clock makes the hold in place of delay
# cells on every input. The lead comes back as hold on the registers' own fan-out, whose
# first hop, into the delay line, has no logic.
# A tree buffer whose only load was the gate just moved drives nothing, and is removed with
# any buffer above it that it leaves without load.
proc remove_unloaded_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return
    }
    set buffer [$driver getInst]
    set upper [input_net $buffer]
    puts "port clock: [$buffer getName] drives nothing and is removed"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $upper
  }
}

estimate_parasitics -placement
set all_clock_pins [all_registers -clock clk -edge_triggered -clock_pins]
set port_registers {}
foreach pin [get_fanout -from [get_ports tower_in_data*] -endpoints_only] {
  dict set port_registers [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
}
set gates {}
foreach inst [dict keys $port_registers] {
  set gate [clock_gate_of $inst]
  if {$gate ne "" && [lsearch -exact $gates $gate] < 0} {
    lappend gates $gate
  }
}
foreach gate $gates {
  set registers [gated_registers $gate]
  set others 0
  foreach inst $registers {
    if {![dict exists $port_registers $inst]} {
      incr others
    }
  }
  if {$others > 0} {
    puts "port clock: [$gate getName] also clocks $others other registers, left in place"
    continue
  }
  set pins [lmap inst $registers { sta::db_to_sta_pin [$inst findITerm CLK] }]
  while {1} {
    set lead [expr {[mean_arrival $all_clock_pins] - [mean_arrival $pins]}]
    set upper [input_net [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]]
    if {$lead >= $::env(PORT_CLOCK_LEAD) || $upper eq "NULL" || [llength [$upper getBTerms]] > 0} {
      break
    }
    set left [[$gate findITerm CLK] getNet]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $upper
    remove_unloaded_buffers $left
    estimate_parasitics -placement
  }
  puts [format "port clock: %s on %s, %d registers %.4g ahead of the mean" \
    [$gate getName] [[[$gate findITerm CLK] getNet] getName] [llength $pins] $lead]
}
