if {![env_var_exists_and_non_empty CLOCK_BALANCE_CELLS]} {
  return
}
set block [ord::get_db_block]

# The tree builder balances each gated subtree on its own and then the trunk over the gates
# and the free registers, but takes no account of the gates' own subtrees. Their registers
# came out 9 ps ahead to 11 ps behind the free registers on ASAP7, and the shift paths
# between them, which have no logic, took most of the hold buffers. Each gate's registers
# are brought here to the mean of the free registers: a gate behind its mark is moved up
# the tree one level at a time, and a gate ahead of it takes one or two buffers of
# CLOCK_BALANCE_CELLS at its clock pin and the size of CLOCK_BALANCE_GATES that bring it
# nearest, by trial. The gates of the stream input and tower output registers are then set
# from the hold of their paths, below. Arrivals are those of the fast corner, where hold is
# judged, after the setup repair, whose resizing of registers moves them.
# Hook scripts are sourced inside a procedure, so what the procedures below share is global.
set ::tolerance $::env(CLOCK_BALANCE_TOLERANCE)
set ::pad_cells $::env(CLOCK_BALANCE_CELLS)
set ::gate_masters $::env(CLOCK_BALANCE_GATES)

proc pin_arrival {pin} {
  set value [get_property $pin arrival_min_rise]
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

# registers below a clock gate, through the tree's buffers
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

# A tree buffer whose only load was a gate just moved drives nothing, and is removed with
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
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $upper
  }
}

# buffer at a gate's clock pin, placed on the gate
proc pad_gate {gate cell name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set clock_pin [$gate findITerm CLK]
  set upper [$clock_pin getNet]
  set buffer [odb::dbInst_create $block $master $name]
  lassign [$gate getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      [$buffer findITerm [$mterm getName]] connect $upper
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      [$buffer findITerm [$mterm getName]] connect $net
    }
  }
  $clock_pin disconnect
  $clock_pin connect $net
  return $buffer
}

proc unpad_gate {gate buffer} {
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  set upper [input_net $buffer]
  $clock_pin disconnect
  $clock_pin connect $upper
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# offset of a gate's registers from the free registers' mean
proc gate_offset {gate} {
  estimate_parasitics -placement
  return [expr {[mean_arrival $::gate_pins($gate)] - [mean_arrival $::free_pins]}]
}

# gates of clk and their registers, the free registers of clk
estimate_parasitics -placement
set clock_registers {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  dict set clock_registers [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
}
set gates {}
set gated {}
foreach inst [$block getInsts] {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set registers [gated_registers $inst]
  if {[llength $registers] == 0} {
    continue
  }
  if {![dict exists $clock_registers [lindex $registers 0]]} {
    continue
  }
  set pins [lmap register $registers { sta::db_to_sta_pin [$register findITerm CLK] }]
  lappend gates $inst
  set ::gate_pins($inst) $pins
  set gated [concat $gated $registers]
}
set gated [lsort -unique $gated]
set ::free_pins {}
foreach register [dict keys $clock_registers] {
  if {[lsearch -sorted -exact $gated $register] < 0} {
    lappend ::free_pins [sta::db_to_sta_pin [$register findITerm CLK]]
  }
}

# The stream input registers are led, under gates that clock nothing else.
set port_registers {}
foreach pin [get_fanout -from [get_ports tower_in_data*] -endpoints_only] {
  dict set port_registers [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
}
set led_gates {}
foreach gate $gates {
  set others 0
  foreach pin $::gate_pins($gate) {
    if {![dict exists $port_registers [sta::sta_to_db_inst [get_cells -of_objects $pin]]]} {
      incr others
    }
  }
  if {$others == 0} {
    lappend led_gates $gate
  }
}
# The tower output registers, like the stream input registers, hold their data against a zero
# minimum delay from the mean arrival, and their gates are set with the leads below.
set output_registers {}
foreach pin [get_fanin -to [get_ports tower_out_*] -startpoints_only] {
  if {![get_property $pin is_port]} {
    dict set output_registers [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
  }
}
set ::output_gates {}
foreach gate $gates {
  foreach pin $::gate_pins($gate) {
    if {[dict exists $output_registers [sta::sta_to_db_inst [get_cells -of_objects $pin]]]} {
      lappend ::output_gates $gate
      break
    }
  }
}
puts [format "clock balance: %d gates, %d of them led, %d of output registers, %d free registers" \
  [llength $gates] [llength $led_gates] [llength $::output_gates] [llength $::free_pins]]

# mark of each gate: a gate behind it moves up the tree, and one ahead of it takes the
# buffers at its clock pin and the size of gate that bring it nearest, a buffer at a time
proc balance_gate {gate target} {
  set offset [gate_offset $gate]
  set start $offset
  set levels 0
  while {$offset - $target > $::tolerance} {
    set upper [upper_net [[$gate findITerm CLK] getNet]]
    if {$upper eq "NULL"} {
      break
    }
    set left [[$gate findITerm CLK] getNet]
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $upper
    remove_unloaded_buffers $left
    set offset [gate_offset $gate]
    incr levels
  }
  set pads {}
  set base [$gate getMaster]
  while {abs($offset - $target) > $::tolerance && [llength $pads] < 2} {
    set name "clock_balance_[regsub -all {[^A-Za-z0-9]+} [$gate getName] _]_[incr ::pad_count($gate)]"
    set best [list [expr {abs($offset - $target)}] "" [$base getName] $offset]
    foreach cell [concat [list ""] $::pad_cells] {
      if {$cell ne ""} {
        set buffer [pad_gate $gate $cell $name]
      }
      foreach master $::gate_masters {
        $gate swapMaster [[ord::get_db] findMaster $master]
        set trial [gate_offset $gate]
        if {abs($trial - $target) < [lindex $best 0] - 1e-6} {
          set best [list [expr {abs($trial - $target)}] $cell $master $trial]
        }
      }
      $gate swapMaster $base
      if {$cell ne ""} {
        unpad_gate $gate $buffer
      }
    }
    lassign $best distance cell master offset
    set base [[ord::get_db] findMaster $master]
    $gate swapMaster $base
    if {$cell eq ""} {
      break
    }
    pad_gate $gate $cell $name
    lappend pads $cell
  }
  set offset [gate_offset $gate]
  puts [format "clock balance: %s %s, %d registers, %.4g to %.4g against %.4g, up %d, pads %s" \
    [$gate getName] [$base getName] [llength $::gate_pins($gate)] $start $offset $target $levels \
    [expr {[llength $pads] ? [join $pads +] : "none"}]]
}

# the tree net above a net, through its driving buffer
proc upper_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getMTerm] getName] eq "GCLK"} {
    return "NULL"
  }
  set upper [input_net [$driver getInst]]
  if {$upper eq "NULL" || [llength [$upper getBTerms]] > 0} {
    return "NULL"
  }
  return $upper
}

# Each gate moved or padded changes the load, and so the arrival, of the tree above it and of
# the gates already set, so the gates are taken again, pass by pass, until every one is within
# the tolerance or CLOCK_BALANCE_PASSES have run.
proc balance_passes {gates} {
  for {set pass 1} {$pass <= $::env(CLOCK_BALANCE_PASSES)} {incr pass} {
    foreach gate $gates {
      if {abs([gate_offset $gate]) > $::tolerance} {
        balance_gate $gate 0.0
      }
    }
    set worst 0.0
    set worst_gate ""
    foreach gate $gates {
      set offset [gate_offset $gate]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_gate [$gate getName]
      }
    }
    puts [format "clock balance: pass %d, largest offset %.4g at %s" $pass $worst $worst_gate]
    if {abs($worst) <= $::tolerance} {
      break
    }
  }
}

set balanced {}
foreach gate $gates {
  if {$gate ni $led_gates && $gate ni $::output_gates} {
    lappend balanced $gate
  }
}
balance_passes $balanced

# port budgets count from the mean arrival, which the balance has moved
read_sdc $::env(PUM_SDC)
unset_case_analysis [get_ports scan_en]

# A port register's gate trades two hold classes. The lead of a stream input register helps
# the tower inputs into it and costs its own fan-out, the hop into the delay line and the scan
# links out of it. A tower output register's gate trades the other way: a lag helps the
# paths to the tower outputs and costs the paths into it, the hop from the delay line and
# the scan links. A gate moved up the tree also shares less of the clock path with its
# neighbours', which costs the hops the derate of what they no longer share, so the setting
# is not taken from a slack table but tried: each port register's gate is tried on each of
# the CLOCK_LEAD_LEVELS tree nets above its own, with no buffer or one of
# CLOCK_BALANCE_CELLS at its clock pin and each size of CLOCK_BALANCE_GATES, and keeps the
# setting at which the endpoints of both classes fall least under the hold margin at the fast
# corner, and of those the one with the most slack at the worst endpoint. A setting that
# takes the input or output paths' setup under its margin, or puts the registers more than
# CLOCK_LEAD_MAX from the free registers' mean, is not taken.
proc path_slacks {paths skip} {
  set slacks {}
  foreach path $paths {
    set end [get_property $path endpoint]
    set start [get_property $path startpoint]
    if {[llength $skip] && ![get_property $end is_port] && ![get_property $start is_port] \
        && [dict exists $skip [sta::sta_to_db_inst [get_cells -of_objects $end]]] \
        && [dict exists $skip [sta::sta_to_db_inst [get_cells -of_objects $start]]]} {
      continue
    }
    lappend slacks [get_property $path slack]
  }
  return $slacks
}

proc port_classes {gate kind} {
  set reach [expr {$::env(HOLD_SLACK_MARGIN) + $::env(CLOCK_LEAD_MAX)}]
  set registers [lmap pin $::gate_pins($gate) { sta::sta_to_db_inst [get_cells -of_objects $pin] }]
  set data_pins {}
  foreach register $registers {
    foreach name [list D $::env(SCAN_DATA_PIN)] {
      set iterm [$register findITerm $name]
      if {$iterm ne "NULL"} {
        lappend data_pins [sta::db_to_sta_pin $iterm]
      }
    }
  }
  set options [list -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $reach]
  if {$kind eq "input"} {
    set ports [get_ports tower_in_data*]
    set port_paths [find_timing_paths {*}$options -from $ports -to $data_pins]
    set other_paths [find_timing_paths {*}$options -from $::gate_pins($gate)]
    set setup [find_timing_paths -path_delay max -from $ports -to $data_pins -group_path_count 1]
  } else {
    set ports [get_ports tower_out_*]
    set port_paths [find_timing_paths {*}$options -from $::gate_pins($gate) -to $ports]
    set other_paths [find_timing_paths {*}$options -to $data_pins]
    set setup [find_timing_paths -path_delay max -from $::gate_pins($gate) -to $ports -group_path_count 1]
  }
  return [list [path_slacks $port_paths {}] [path_slacks $other_paths $::port_groups] \
    [get_property $setup slack]]
}

proc hold_shortfall {gate kind} {
  set margin $::env(HOLD_SLACK_MARGIN)
  estimate_parasitics -placement
  lassign [port_classes $gate $kind] port_slacks other_slacks setup
  set shortfall 0.0
  set worst 1e9
  set counts {}
  foreach slacks [list $port_slacks $other_slacks] {
    set under 0
    foreach slack $slacks {
      set worst [expr {min($worst, $slack)}]
      if {$slack < $margin} {
        incr under
        set shortfall [expr {$shortfall + $margin - $slack}]
      }
    }
    lappend counts $under
  }
  return [list $shortfall $worst {*}$counts $setup]
}

proc schedule_gate {gate kind} {
  set clock_pin [$gate findITerm CLK]
  set nets [list [$clock_pin getNet]]
  while {[llength $nets] <= $::env(CLOCK_LEAD_LEVELS)} {
    set upper [upper_net [lindex $nets end]]
    if {$upper eq "NULL"} {
      break
    }
    lappend nets $upper
  }
  set start [gate_offset $gate]
  set base [$gate getMaster]
  set name "clock_balance_[regsub -all {[^A-Za-z0-9]+} [$gate getName] _]_0"
  set best ""
  set trials 0
  set offsets {}
  foreach net $nets {
    $clock_pin disconnect
    $clock_pin connect $net
    foreach cell [concat [list ""] $::pad_cells] {
      if {$cell ne ""} {
        set buffer [pad_gate $gate $cell $name]
      }
      foreach master $::gate_masters {
        $gate swapMaster [[ord::get_db] findMaster $master]
        lassign [hold_shortfall $gate $kind] shortfall worst ports others setup
        set offset [gate_offset $gate]
        lappend offsets $offset
        incr trials
        if {$setup >= $::env(SETUP_SLACK_MARGIN) && abs($offset) <= $::env(CLOCK_LEAD_MAX) && ($best eq "" \
            || $shortfall < [lindex $best 0] - 1e-6 || ($shortfall < [lindex $best 0] + 1e-6 && $worst > [lindex $best 1]))} {
          set best [list $shortfall $worst $ports $others $setup $net $cell $master $offset]
        }
      }
      $gate swapMaster $base
      if {$cell ne ""} {
        unpad_gate $gate $buffer
      }
    }
  }
  if {$best eq ""} {
    error "clock schedule: no setting of [$gate getName] keeps its offset and its port paths' setup within their bounds"
  }
  lassign $best shortfall worst ports others setup net cell master offset
  $clock_pin disconnect
  $clock_pin connect $net
  if {$net ne [lindex $nets 0]} {
    remove_unloaded_buffers [lindex $nets 0]
  }
  $gate swapMaster [[ord::get_db] findMaster $master]
  if {$cell ne ""} {
    pad_gate $gate $cell $name
  }
  # the widest step between the offsets that the settings reach within the bound
  set reached [lsort -real [lmap value $offsets { expr {abs($value) <= $::env(CLOCK_LEAD_MAX) ? $value : [continue]} }]]
  set step 0.0
  foreach low [lrange $reached 0 end-1] high [lrange $reached 1 end] {
    set step [expr {max($step, $high - $low)}]
  }
  puts [format "clock schedule: %s gate %s %s, up %d, pad %s, offset %.4g from %.4g, %d port and %d other endpoints under the margin, shortfall %.4g, worst %.4g, port setup %.4g, %d settings tried, reaching %.4g to %.4g in steps of at most %.4g" \
    $kind [$gate getName] $master [lsearch -exact $nets $net] [expr {$cell eq "" ? "none" : $cell}] $offset $start \
    $ports $others $shortfall $worst $setup $trials [lindex $reached 0] [lindex $reached end] $step]
}

# registers of the port groups, whose paths among themselves the schedule leaves alone
set ::port_groups {}
foreach gate [concat $led_gates $::output_gates] {
  foreach pin $::gate_pins($gate) {
    dict set ::port_groups [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
  }
}
foreach gate $led_gates {
  schedule_gate $gate input
}
foreach gate $::output_gates {
  if {$gate ni $led_gates} {
    schedule_gate $gate output
  }
}

# the other gates again, after the port registers' gates have moved
balance_passes $balanced
read_sdc $::env(PUM_SDC)
unset_case_analysis [get_ports scan_en]
