source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_release.odb 6_0_release.sdc
set db [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]
source $::env(ECO_EDITS)

# the release as it stands: place, master and connections of every cell
proc net_key {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set released {}
set list [open $::env(RESULTS_DIR)/eco_release_cells.txt w]
foreach inst [$block getInsts] {
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
  dict set released [$inst getName] $state
  puts $list [join [list [$inst getName] {*}$state] \t]
}
close $list
set connections {}
set list [open $::env(RESULTS_DIR)/eco_release_nets.txt w]
foreach net [$block getNets] {
  set key [net_key $net]
  dict set connections [$net getName] $key
  puts $list "[$net getName]\t$key"
}
close $list

proc output_iterms {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

# The database keeps the brackets of a name escaped, as the flow's own cells have them, so
# that the netlist, DEF and parasitics that are written from it name the same object.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} [string map {\\[ [ \\] ]} $name]]
}

proc new_net {name} {
  set name [escaped $name]
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

# A port's signal where the layout takes it: behind the port's buffer, if one takes it alone.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[[$buffer getMaster] isCore] && [llength [output_iterms $buffer]] == 1
        && [llength [$buffer getITerms]] <= 4} {
      set master [[$buffer getMaster] getName]
      if {[string match -nocase *BUF* $master] || [string match HB* $master]} {
        return [[lindex [output_iterms $buffer] 0] getNet]
      }
    }
  }
  return $net
}

# Constants come from a tie cell of their own beside the pin that they drive.
set tie_count 0
proc tie_net {value} {
  set cell [expr {$value ? $::env(TIEHI_CELL_AND_PORT) : $::env(TIELO_CELL_AND_PORT)}]
  lassign $cell master pin
  set name eco_tie_[incr ::tie_count]
  set tie [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  [$tie findITerm $pin] connect $net
  lappend ::new_cells $tie
  return $net
}

proc resolve {reference} {
  lassign $reference kind name pin
  switch -- $kind {
    pin {
      set inst [[ord::get_db_block] findInst [escaped $name]]
      if {$inst eq "NULL"} {
        error "eco: no cell $name in the layout"
      }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] eco_[string map {[ _ ] _ . _ $ _} $name]_$pin]
        $iterm connect $net
      }
      return $net
    }
    port {
      return [port_net $name]
    }
    net {
      return [new_net $name]
    }
    const {
      return [tie_net $name]
    }
  }
  error "eco: unknown reference $reference"
}

# new registers
# They are scan flops from the start, by the flow's map of flop to scan flop.
set new_cells {}
set new_registers {}
foreach entry $eco_registers {
  lassign $entry name master
  foreach {flop scan} [split $::env(SCAN_FLOP_MAP) " :"] {
    set master [string map [list $flop $scan] $master]
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] [escaped $name]]
  if {$inst eq "NULL"} {
    error "eco: can't make $name of $master"
  }
  lappend new_cells $inst
  lappend new_registers $inst
}

# signals that the new cones take from the layout, found before any pin changes
set resolved {}
foreach entry [concat $eco_cells $eco_registers] {
  foreach {pin reference} [lindex $entry 2] {
    if {[lindex $reference 0] in {pin port} && ![dict exists $resolved $reference]} {
      dict set resolved $reference [resolve $reference]
    }
  }
}
foreach entry $eco_changed {
  set reference [lindex $entry 2]
  if {[lindex $reference 0] in {pin port} && ![dict exists $resolved $reference]} {
    dict set resolved $reference [resolve $reference]
  }
}
proc signal {reference} {
  if {[dict exists $::resolved $reference]} {
    return [dict get $::resolved $reference]
  }
  return [resolve $reference]
}

# cones, and the data of the new registers
foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] [escaped $name]]
  if {$inst eq "NULL"} {
    error "eco: can't make $name of $master"
  }
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [signal $reference]
  }
  lappend new_cells $inst
}
# An output that a cone already took from the layout keeps the net it was given then.
foreach entry $eco_registers {
  set inst [$block findInst [escaped [lindex $entry 0]]]
  foreach {pin reference} [lindex $entry 2] {
    set iterm [$inst findITerm $pin]
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      continue
    }
    $iterm connect [signal $reference]
  }
}
puts $report "cells_copied [llength $new_cells]"
puts $report "registers_added [llength $new_registers]"

# changed registers take their new data
foreach entry $eco_changed {
  lassign $entry name pin reference
  set iterm [[$block findInst [escaped $name]] findITerm $pin]
  $iterm disconnect
  $iterm connect [signal $reference]
}
puts $report "registers_changed [llength $eco_changed]"

# dead logic
# Cells whose outputs reach no pin any more are removed, and so are their nets, until none
# is left. Registers, clock gates and cells without signal outputs stay.
set removed {}
set sweep 1
while {$sweep} {
  set sweep 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master isSequential] || [string match *ICG* [$master getName]]
        || [string match *lgcp* [$master getName]]} {
      continue
    }
    set outputs [output_iterms $inst]
    if {[llength $outputs] == 0} {
      continue
    }
    # a released cell is dead only if the edits took the last load of one of its nets
    set name [$inst getName]
    if {[dict exists $released $name]} {
      set loaded 0
      foreach iterm $outputs {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $connections [$net getName]]
            && [llength [dict get $connections [$net getName]]] > 1} {
          set loaded 1
        }
      }
      if {!$loaded} {
        continue
      }
    }
    set used 0
    foreach iterm $outputs {
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        set used 1
      }
    }
    if {$used} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $released $name]} {
      lappend removed [list $name [$master getName]]
    }
    foreach iterm $outputs {
      set net [$iterm getNet]
      $iterm disconnect
      if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    set new_cells [lsearch -all -inline -not -exact $new_cells $inst]
    odb::dbInst_destroy $inst
    set sweep 1
  }
}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
set list [open $::env(ECO_REMOVED) w]
foreach entry [lsort -index 0 $removed] {
  puts $list [join $entry "\t"]
}
close $list
puts $report "cells_removed [llength $removed]"

write_db $::env(RESULTS_DIR)/eco_1_cones.odb

# clock leaves of the mask flops
# The mask flops hang on the leaves that clock the register file, within the spare load of
# each leaf, so that no clock buffer is added and the released flops' clock barely moves.
# A leaf's spare load is the sink count of the fullest leaf of the tree less its own.
# Sinks are all pins on the leaf, clock gates included.
proc leaf_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}
set register_file {}
set fullest 0
set leaves {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [lsearch -exact $new_registers $inst] >= 0} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set net [$clock getNet]
  dict set leaves [$net getName] [expr {[llength [$net getITerms]] - 1}]
  if {[string match u_regs.* [$inst getName]]} {
    dict set register_file [$net getName] 1
  }
}
dict for {name sinks} $leaves {
  set fullest [expr {max($fullest, $sinks)}]
}
# IHP's library bounds every output's fanout, clock buffers too (ECO_MAX_FANOUT).
if {[info exists ::env(ECO_MAX_FANOUT)] && $::env(ECO_MAX_FANOUT) ne ""} {
  set fullest [expr {min($fullest, $::env(ECO_MAX_FANOUT))}]
}
set count 0
set center_x 0
set center_y 0
foreach inst [$block getInsts] {
  if {[string match u_regs.* [$inst getName]] && [[$inst getMaster] isSequential] && [$inst isPlaced]} {
    lassign [$inst getLocation] x y
    incr center_x $x
    incr center_y $y
    incr count
  }
}
set center_x [expr {$center_x / $count}]
set center_y [expr {$center_y / $count}]
# Only leaves in the part of the L that holds the register file's center are taken, since
# the scan chains keep the free flops of each part together.
proc part_of_l {x y} {
  set half [expr {[[[ord::get_db_block] getDieArea] xMax] / 2}]
  if {$y >= $half} {
    return north_arm
  }
  return [expr {$x < $half ? "west_arm" : "corner"}]
}
set part [part_of_l $center_x $center_y]

# The trunk of the tree that a leaf hangs from, through buffers alone. A leaf behind a clock
# gate has none, since its clock stops with the gate's enable.
proc trunk_of {net} {
  for {set depth 0} {$depth < 12} {incr depth} {
    if {[string match clock_trunk_* [$net getName]]} {
      return [$net getName]
    }
    set driver [leaf_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [lindex $inputs 0]
  }
  return ""
}

# The register file's own leaves come first. Where their spare load is not enough (IHP's
# leaves are held to 8 sinks by the library's fanout limit), the nearest other leaves of
# the same trunk take the rest.
set trunks {}
foreach name [dict keys $register_file] {
  set driver [leaf_driver [$block findNet $name]]
  if {$driver ne ""} {
    lassign [$driver getLocation] x y
    if {[part_of_l $x $y] eq $part} {
      dict incr trunks [trunk_of [$block findNet $name]]
    }
  }
}
set trunk [lindex [lsort -stride 2 -index 1 -integer -decreasing $trunks] 0]
set candidates {}
dict for {name sinks} $leaves {
  set net [$block findNet $name]
  set driver [leaf_driver $net]
  if {$driver eq "" || [[$driver getMaster] isSequential] || [trunk_of $net] ne $trunk} {
    continue
  }
  lassign [$driver getLocation] x y
  if {[part_of_l $x $y] ne $part} {
    continue
  }
  lappend candidates [list $name [expr {$fullest - $sinks}] $sinks $x $y [dict exists $register_file $name]]
}
set spare {}
foreach candidate $candidates {
  dict set spare [lindex $candidate 0] [lindex $candidate 1]
}
proc leaf_score {candidate left} {
  lassign $candidate name room sinks x y own
  set distance [expr {abs($x - $::center_x) + abs($y - $::center_y)}]
  if {$own} {
    return [list 0 [expr {-$left}] $distance]
  }
  return [list 1 $distance [expr {-$left}]]
}
proc score_less {a b} {
  foreach x $a y $b {
    if {$x < $y} {
      return 1
    }
    if {$x > $y} {
      return 0
    }
  }
  return 0
}
set taken {}
set waiting $new_registers
while {[llength $waiting] > 0} {
  set best ""
  foreach candidate $candidates {
    set left [dict get $spare [lindex $candidate 0]]
    if {$left <= 0} {
      continue
    }
    set score [leaf_score $candidate $left]
    if {$best eq "" || [score_less $score [lindex $best 1]]} {
      set best [list $candidate $score]
    }
  }
  if {$best eq ""} {
    break
  }
  lassign [lindex $best 0] name room sinks x y
  set flop [lindex $waiting 0]
  set waiting [lrange $waiting 1 end]
  [$flop findITerm CLK] connect [$block findNet $name]
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  dict set spare $name [expr {[dict get $spare $name] - 1}]
  dict incr taken $name
}
set assigned [dict keys $taken]
foreach candidate $candidates {
  lassign $candidate name room sinks x y
  if {[dict exists $taken $name]} {
    puts $report "leaf $name sinks $sinks spare $room mask_flops [dict get $taken $name]"
  }
}
if {[llength $waiting] > 0} {
  error "eco: [llength $waiting] mask flops found no clock leaf of the register file with spare load"
}
set list [open $::env(ECO_LEAVES) w]
puts $list [join $assigned \n]
close $list

# Starting places of the new cells: the mean place of the placed cells that they connect.
# The mask flops count only for a cell that connects nothing else, such as a flop's tie
# cell, so that each masking gate starts at its input register, and not half way to the
# register file.
for {set round 0} {$round < 6} {incr round} {
  foreach inst $new_cells {
    if {[lsearch -exact $new_registers $inst] >= 0} {
      continue
    }
    set others {}
    set flops {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer ne $inst && [$peer isPlaced]} {
          if {[lsearch -exact $new_registers $peer] < 0} {
            lappend others [$peer getLocation]
          } else {
            lappend flops [$peer getLocation]
          }
        }
      }
    }
    set places [expr {[llength $others] ? $others : $flops}]
    if {[llength $places] > 0} {
      set sum_x 0
      set sum_y 0
      foreach place $places {
        lassign $place x y
        incr sum_x $x
        incr sum_y $y
      }
      $inst setLocation [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_cells {
  if {![$inst isPlaced]} {
    error "eco: no place for [$inst getName]"
  }
}

# scan: enable and chain
# The mask flops take the scan enable of a register-file flop on their leaf, and go into
# the chain at one link between two register-file flops on those leaves, in order of
# distance from the link's start.
set scan_pin $::env(SCAN_DATA_PIN)
set enable_pin $::env(SCAN_ENABLE_PIN)
set link ""
foreach inst [$block getInsts] {
  if {$link ne "" || ![string match u_regs.* [$inst getName]] || [$inst findITerm $scan_pin] eq "NULL"} {
    continue
  }
  if {[lsearch -exact $new_registers $inst] >= 0} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL" || [lsearch -exact $assigned [$clock_net getName]] < 0} {
    continue
  }
  set scan_net [[$inst findITerm $scan_pin] getNet]
  set driver [leaf_driver $scan_net]
  if {$driver ne "" && [string match u_regs.* [$driver getName]] && [[$driver getMaster] isSequential]} {
    set link [list $driver $inst $scan_net]
  }
}
if {$link eq ""} {
  error "eco: no scan link between register-file flops on the mask flops' leaves"
}
lassign $link from to scan_net
set enable [[$to findITerm $enable_pin] getNet]
lassign [$from getLocation] x y
# The flops of one leaf follow one another, so that only the links between leaves see
# skew, and the leaves are taken nearest first.
set order {}
set left $new_registers
while {[llength $left] > 0} {
  set best ""
  foreach flop $left {
    lassign [$flop getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $flop $distance]
    }
  }
  set leaf [[[lindex $best 0] findITerm CLK] getNet]
  set others {}
  foreach flop $left {
    if {[[$flop findITerm CLK] getNet] eq $leaf} {
      lappend order $flop
      lassign [$flop getLocation] x y
    } else {
      lappend others $flop
    }
  }
  set left $others
}
set previous $scan_net
foreach flop $order {
  [$flop findITerm $scan_pin] connect $previous
  [$flop findITerm $enable_pin] connect $enable
  set previous [[lindex [output_iterms $flop] 0] getNet]
}
[$to findITerm $scan_pin] disconnect
[$to findITerm $scan_pin] connect $previous
puts $report "scan_link [$from getName] -> [llength $order] mask flops -> [$to getName]"

write_db $::env(RESULTS_DIR)/eco_2_netlist.odb

# placement
# Every released cell is locked while the new cells are legalized, and gets its own state
# back afterwards.
remove_fillers
dict for {name state} $released {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name state} $released {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst isPlaced]} {
    $inst setPlacementStatus [lindex $state 3]
  }
}
write_db $::env(RESULTS_DIR)/eco_3_place.odb
