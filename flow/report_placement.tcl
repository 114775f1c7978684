source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set microns [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
set out [open $::env(REPORT_FILE) w]
proc figure {name value} {
  upvar out out
  puts $out "$name $value"
  puts "figure $name $value"
}

# timing at the slow corner, hold at the fast one
figure setup_slack_ns [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]]
figure setup_tns_ns [format %.3f [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
figure hold_slack_ns [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} \
  -format full_clock_expanded > $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_setup.rpt
report_checks -path_delay min -group_path_count 5 > $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_hold.rpt

# cells, area and threshold flavours
set cells 0
set slvt 0
set area 0.0
set network_area 0.0
set named_area 0.0
set network {}
set network_box {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set cell_area [expr {[$master getWidth] * [$master getHeight] / $microns / $microns}]
  incr cells
  set area [expr {$area + $cell_area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match u_sort_network.* [$inst getName]]} {
    set named_area [expr {$named_area + $cell_area}]
    dict set network $inst 1
  }
}

# The repair rebuilds logic cones under new names, which leave the network's name behind,
# so a cell that the flow added counts with the network when every load or every driver of
# it is a network cell, taken again until no cell joins.
proc signal_iterms {inst input} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {($input && [$iterm isInputSignal]) || (!$input && [$iterm isOutputSignal])} {
      lappend found $iterm
    }
  }
  return $found
}
proc all_network {insts} {
  upvar network network
  if {[llength $insts] == 0} {
    return 0
  }
  foreach inst $insts {
    if {![dict exists $network $inst]} {
      return 0
    }
  }
  return 1
}
set candidates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![dict exists $network $inst]
      && ![regexp {^(u_|spare_|clk|clock_|input|output|scan)} [$inst getName]]} {
    lappend candidates $inst
  }
}
set joined 1
while {$joined} {
  set joined 0
  foreach inst $candidates {
    if {[dict exists $network $inst]} {
      continue
    }
    set loads {}
    foreach iterm [signal_iterms $inst 0] {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [$load getInst]
        }
      }
      if {[llength [[$iterm getNet] getBTerms]]} {
        lappend loads port
      }
    }
    set drivers {}
    foreach iterm [signal_iterms $inst 1] {
      set driver [[$iterm getNet] getFirstOutput]
      lappend drivers [expr {$driver eq "NULL" ? "none" : [$driver getInst]}]
    }
    if {[all_network $loads] || [all_network $drivers]} {
      dict set network $inst 1
      set joined 1
    }
  }
}
dict for {inst flag} $network {
  set master [$inst getMaster]
  set network_area [expr {$network_area + [$master getWidth] * [$master getHeight] / $microns / $microns}]
  set box [$inst getBBox]
  if {$network_box eq ""} {
    set network_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $network_box x1 y1 x2 y2
    set network_box [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  }
}
set rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows [expr {$rows + double([$box dx]) * [$box dy] / $microns / $microns}]
}

# local utilization of the arms and the corner, by the cell centres and the rows in each
set half [expr {[[$block getDieArea] xMax] / 2}]
proc quarter {x y half} {
  if {$y < $half} {
    return [expr {$x < $half ? "west_arm" : "corner"}]
  }
  return north_arm
}
set local {west_arm {0 0} corner {0 0} north_arm {0 0}}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach {x1 x2} [list [$box xMin] [expr {min([$box xMax], $half)}] [expr {max([$box xMin], $half)}] [$box xMax]] {
    if {$x2 > $x1} {
      set part [quarter $x1 [$box yMin] $half]
      lassign [dict get $local $part] used available
      dict set local $part [list $used [expr {$available + double($x2 - $x1) * [$box dy]}]]
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set part [quarter [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $half]
  lassign [dict get $local $part] used available
  dict set local $part [list [expr {$used + double([$master getWidth]) * [$master getHeight]}] $available]
}
figure cells $cells
figure cell_area_um2 [format %.1f $area]
figure utilization_pct [format %.1f [expr {100 * $area / $rows}]]
dict for {part figures} $local {
  lassign $figures used available
  figure ${part}_utilization_pct [format %.1f [expr {100 * $used / $available}]]
}
# share of each unit's registers in the part of the L that the floorplan gives it
set plan {
  framer_and_network_towers_0_15 west_arm {^u_(framer|sort_network)\.half\[0\]}
  framer_network_subtract_towers_16_31 north_arm {^u_(framer|sort_network|subtract)\.half\[1\]}
  merge_to_multiply_and_registers corner {^u_(sort_network\.reduction|median|eta_smoother|area_multiply|regs)\.}
  subtract_towers_0_15 corner {^u_subtract\.half\[0\]}
  delay_towers_0_15_stages_1_6 west_arm {^u_delay_line\.half\[0\]\.stage\[[1-6]\]\.}
  delay_towers_0_15_stages_7_12 corner {^u_delay_line\.half\[0\]\.stage\[([7-9]|1[0-2])\]\.}
  delay_towers_16_31_stages_1_8 north_arm {^u_delay_line\.half\[1\]\.stage\[[1-8]\]\.}
  delay_towers_16_31_stages_9_12 corner {^u_delay_line\.half\[1\]\.stage\[(9|1[0-2])\]\.}
}
foreach {unit part pattern} $plan {
  set inside 0
  set total 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || ![regexp $pattern [string map {\\ {}} [$inst getName]]]} {
      continue
    }
    set box [$inst getBBox]
    incr total
    if {[quarter [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $half] eq $part} {
      incr inside
    }
  }
  figure ${unit}_in_${part}_pct [expr {$total ? round(100.0 * $inside / $total) : "none"}]
}
figure slvt_share_pct [format %.1f [expr {100.0 * $slvt / $cells}]]
figure network_cell_area_um2 [format %.1f $network_area]
figure network_named_cell_area_um2 [format %.1f $named_area]
lassign $network_box x1 y1 x2 y2
figure network_extent_um [format "%.1fx%.1f" [expr {($x2 - $x1) / $microns}] [expr {($y2 - $y1) / $microns}]]

proc half_perimeter {points} {
  if {[llength $points] < 4} {
    return 0
  }
  set xs [lmap {x y} $points { set x }]
  set ys [lmap {x y} $points { set y }]
  set microns [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $microns}]
}

# wire length by half perimeter, and the longest data net of the sorting network
# Clock nets are left out: before the tree each is one net over the whole block. The
# network's nets leave out the scan inputs and scan output buffers, which carry no data.
set total 0.0
set longest 0
set longest_name ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set ours 0
  set clock 0
  set all {}
  set data {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      set clock 1
    }
    if {[string match u_sort_network.* [[$iterm getInst] getName]]} {
      set ours 1
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    lappend all $x $y
    if {[[$iterm getMTerm] getName] ne $::env(SCAN_DATA_PIN)
        && ![string match scan_out_*_buffer [[$iterm getInst] getName]]} {
      lappend data $x $y
    }
  }
  if {$clock || [llength $all] < 4} {
    continue
  }
  set total [expr {$total + [half_perimeter $all]}]
  set length [half_perimeter $data]
  if {$ours && $length > $longest} {
    set longest $length
    set longest_name [$net getName]
  }
}
figure wire_length_mm [format %.1f [expr {$total / 1000}]]
figure network_longest_net_um [format %.1f $longest]
figure network_longest_net $longest_name
close $out
