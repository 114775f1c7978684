read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb

set block [ord::get_db_block]
set microns [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc signal_terms {master io_type} {
  set terms {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq $io_type} {
      lappend terms $mterm
    }
  }
  return $terms
}

proc is_clock_buffer {master} {
  return [expr {[regexp {buf|BUF|inv|INV} [$master getName]]
    && [llength [signal_terms $master INPUT]] == 1 && [llength [signal_terms $master OUTPUT]] == 1}]
}

proc is_clock_gate {master} {
  return [regexp {^(ICGx|sg13g2_s?lgcp)} [$master getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# walk from each clock port
# Each queue entry is a net with the clock, the buffers and inverters ahead of it and
# whether a clock gate is ahead of it. The level of a buffer counts itself.
set classes [dict create]
set clock_nets [dict create]
set problems {}
foreach clock {clk pclk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend problems "clock port $clock is missing or unconnected"
    continue
  }
  set queue [list [list [$port getNet] 0 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net level gated
    if {[dict exists $clock_nets [$net getName]]} {
      lappend problems "net [plain [$net getName]] is reached twice, from $clock and [dict get $clock_nets [$net getName]]"
      continue
    }
    dict set clock_nets [$net getName] $clock
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] ne $clock} {
        lappend problems "port [$bterm getName] sits on the clock net [plain [$net getName]] of $clock"
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [plain [$inst getName]]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[dict exists $classes $name]} {
        lappend problems "$name ($pin) is reached twice on the clock network"
        continue
      }
      if {[is_clock_gate $master] && $pin eq "CLK"} {
        dict set classes $name [list [$master getName] clock_gate $clock $level]
        set next [[$inst findITerm GCLK] getNet]
        if {$next ne "NULL"} {
          lappend queue [list $next $level 1]
        }
      } elseif {![$master isSequential] && [is_clock_buffer $master]} {
        dict set classes $name [list [$master getName] clock_buffer $clock [expr {$level + 1}]]
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {$level + 1}] $gated]
        }
      } elseif {[$master isSequential] && ![is_clock_gate $master] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        dict set classes $name [list [$master getName] [expr {$gated ? "register_gated" : "register_ungated"}] $clock $level]
      } else {
        lappend problems "$name ([$master getName], pin $pin) sits on the clock net [plain [$net getName]] of $clock"
      }
    }
  }
}

foreach clock {clk pclk} {
  set sinks [lsearch -all -inline -exact -index 2 [dict values $classes] $clock]
  if {[lsearch -glob -index 1 $sinks register_*] < 0} {
    lappend problems "clock $clock reaches no register"
  }
}

# registers and gates that no clock reaches, and the cells off the clock network
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[dict exists $classes $name]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master isSequential]} {
    lappend problems "the clock pin of $name ([$master getName]) is reached by no clock"
    continue
  }
  set inputs [llength [signal_terms $master INPUT]]
  if {$inputs == 0} {
    set class physical
  } elseif {$inputs == 1 && [llength [signal_terms $master OUTPUT]] == 1} {
    set class buffer
  } else {
    set class logic
  }
  dict set classes $name [list [$master getName] $class - -]
}

# routed wire of the clock nets
# A stage is taken as routed when any of its nets has a wire. A net that drives no load
# has no wire to route, so it is listed by its driver and not failed.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set nets [dict create clk 0 pclk 0]
set wire [dict create clk 0.0 pclk 0.0]
set unwired [dict create clk 0 pclk 0]
set idle [dict create clk {} pclk {}]
dict for {net_name clock} $clock_nets {
  set net [$block findNet $net_name]
  dict incr nets $clock
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    dict lappend idle $clock [plain [[[$net getFirstOutput] getInst] getName]]
    continue
  }
  if {[$net getWire] eq "NULL"} {
    dict incr unwired $clock
    if {$routed} {
      lappend problems "clock net [plain $net_name] of $clock has no routed wire in a routed stage"
    }
    continue
  }
  dict set wire $clock [expr {[dict get $wire $clock] + [[$net getWire] getLength] / $microns}]
}

if {[llength $problems] > 0} {
  foreach problem [lrange $problems 0 49] {
    puts "clock network: $problem"
  }
  puts "clock network FAIL: [llength $problems] [expr {[llength $problems] > 1 ? "problems" : "problem"}] in $::env(REPORT_STAGE)"
  exit 1
}

# summary by clock
set summary [open $::env(REPORT_FILE).summary w]
foreach clock {clk pclk} {
  set counts [dict create register_ungated 0 register_gated 0 clock_gate 0 clock_buffer 0]
  set masters [dict create]
  set levels [dict create]
  set sink_levels {}
  dict for {name row} $classes {
    lassign $row master class row_clock level
    if {$row_clock ne $clock} {
      continue
    }
    dict incr counts $class
    if {$class eq "clock_buffer"} {
      dict incr masters $master
      dict incr levels $level
    } elseif {[string match register_* $class]} {
      lappend sink_levels $level
    }
  }
  puts $summary "$clock sinks_ungated [dict get $counts register_ungated]"
  puts $summary "$clock sinks_gated [dict get $counts register_gated]"
  puts $summary "$clock gates [dict get $counts clock_gate]"
  puts $summary "$clock buffers [dict get $counts clock_buffer]"
  puts $summary "$clock buffer_masters [join [lmap master [lsort [dict keys $masters]] { string cat $master: [dict get $masters $master] }]]"
  puts $summary "$clock buffer_levels [join [lmap level [lsort -integer [dict keys $levels]] { string cat $level: [dict get $levels $level] }]]"
  puts $summary "$clock sink_buffer_depth [tcl::mathfunc::min {*}$sink_levels] to [tcl::mathfunc::max {*}$sink_levels]"
  puts $summary "$clock nets [dict get $nets $clock]"
  puts $summary "$clock wire_um [format %.1f [dict get $wire $clock]]"
  puts $summary "$clock nets_without_wire [dict get $unwired $clock]"
  puts $summary [string trimright "$clock drivers_without_load [llength [dict get $idle $clock]] [join [lsort [dict get $idle $clock]]]"]
}
close $summary

# the table comes last, so that its presence tells that the report ran to the end
set table [open $::env(REPORT_FILE) w]
puts $table "instance\tmaster\tclass\tclock\tlevel"
foreach name [lsort [dict keys $classes]] {
  puts $table [join [list $name {*}[dict get $classes $name]] \t]
}
close $table
