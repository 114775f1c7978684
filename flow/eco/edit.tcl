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
# An output that a cone already took from the layout keeps the net it was given then. The
# new registers' constant pins get shared tie cells once the registers are placed.
set tied_pins {}
foreach entry $eco_registers {
  set inst [$block findInst [escaped [lindex $entry 0]]]
  foreach {pin reference} [lindex $entry 2] {
    set iterm [$inst findITerm $pin]
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      continue
    }
    if {[lindex $reference 0] eq "const"} {
      lappend tied_pins [list $inst $pin [lindex $reference 1]]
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

# placement of the new cells
# Every released cell is locked, so that the placer and the legalizer move only new cells.
remove_fillers
dict for {name state} $released {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# The masking gates are the new cells that drive the D pins of the changed input registers.
# Each starts on its register and stays within a few rows of it.
set masking_gates {}
foreach entry $eco_changed {
  set name [lindex $entry 0]
  if {[string match u_regs.* $name]} {
    continue
  }
  set register [$block findInst [escaped $name]]
  set driver [[[$register findITerm [lindex $entry 1]] getNet] getFirstOutput]
  if {$driver eq "NULL" || [lsearch -exact $new_cells [$driver getInst]] < 0} {
    error "eco: the D pin of $name is not driven by a new cell"
  }
  dict set masking_gates [$driver getInst] $register
}
puts $report "masking_gates [dict size $masking_gates]"

# The mask flops form one group beside the register file's write logic: the data and
# address registers of the APB requests. The group's box grows from their center until its
# free row area is four times the flops' area.
set write_logic {}
set center_x 0
set center_y 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [regexp {^u_regs\.(write_data_q|address_q)} [$inst getName]]} {
    lappend write_logic $inst
    lassign [$inst getLocation] x y
    incr center_x $x
    incr center_y $y
  }
}
set center_x [expr {$center_x / [llength $write_logic]}]
set center_y [expr {$center_y / [llength $write_logic]}]
set flop_area 0
foreach flop $new_registers {
  set master [$flop getMaster]
  incr flop_area [expr {[$master getWidth] * [$master getHeight]}]
}
set boxes {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [[$inst getMaster] isCore]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc covered {list x0 y0 x1 y1} {
  set area 0
  foreach box $list {
    lassign $box a0 b0 a1 b1
    set w [expr {min($x1, $a1) - max($x0, $a0)}]
    set h [expr {min($y1, $b1) - max($y0, $b0)}]
    if {$w > 0 && $h > 0} {
      incr area [expr {$w * $h}]
    }
  }
  return $area
}
for {set half [expr {4 * $row_height}]} {1} {incr half $row_height} {
  set group_box [list [expr {$center_x - $half}] [expr {$center_y - $half}] \
    [expr {$center_x + $half}] [expr {$center_y + $half}]]
  set free [expr {[covered $row_boxes {*}$group_box] - [covered $boxes {*}$group_box]}]
  if {$free >= 4 * $flop_area} {
    break
  }
}
puts $report "mask_group center [expr {$center_x / 1000.0}] [expr {$center_y / 1000.0}] half_side_um [expr {$half / 1000.0}] free_um2 [expr {$free / 1e6}]"
set region [odb::dbRegion_create $block eco_mask_group]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}$group_box
set group [odb::dbGroup_create $region eco_mask_group]
foreach flop $new_registers {
  $group addInst $flop
}

# Starting places: masking gates on their registers, mask flops at the group's center, and
# every other new cell at the mean place of the placed cells that it connects.
dict for {gate register} $masking_gates {
  $gate setLocation {*}[$register getLocation]
  $gate setPlacementStatus PLACED
}
foreach flop $new_registers {
  $flop setLocation $center_x $center_y
  $flop setPlacementStatus PLACED
}
for {set round 0} {$round < 6} {incr round} {
  foreach inst $new_cells {
    if {[lsearch -exact $new_registers $inst] >= 0 || [dict exists $masking_gates $inst]} {
      continue
    }
    set places {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer ne $inst && [$peer isPlaced]} {
          lappend places [$peer getLocation]
        }
      }
    }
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

# The masking gates stay on their registers through global placement, which would push
# them out of the full strip along the notch, and only the legalizer moves them.
dict for {gate register} $masking_gates {
  $gate setPlacementStatus FIRM
}
global_placement -incremental -density $::env(PLACE_DENSITY)
dict for {gate register} $masking_gates {
  $gate setPlacementStatus PLACED
}
write_db $::env(RESULTS_DIR)/eco_2_global.odb

# clock leaves of the mask flops
# The flops take the spare load of the write logic's leaves near the group if it is enough
# for all of them. Else they hang on new leaf buffers driven by the nets that drive the
# write logic's leaves, the net with the most write-logic registers first.
# A leaf holds at most as many sinks as the fullest leaf below those driving nets, and on IHP
# no more than the library's fanout limit (ECO_MAX_FANOUT), which bounds the driving nets too.
proc net_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}
proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}
proc sink_count {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}
proc is_tree_buffer {inst} {
  return [expr {$inst ne "" && [string match clkbuf_* [$inst getName]]}]
}
set fanout_limit [expr {[info exists ::env(ECO_MAX_FANOUT)] && $::env(ECO_MAX_FANOUT) ne "" ? $::env(ECO_MAX_FANOUT) : 1000000}]
set write_leaves {}
foreach flop $write_logic {
  set net [[$flop findITerm CLK] getNet]
  if {$net ne "NULL" && [is_tree_buffer [net_driver $net]]} {
    dict incr write_leaves [$net getName]
  }
}
# the fullest leaf among those that the write logic's driving nets feed
set fullest 0
dict for {name count} $write_leaves {
  set parent [input_net [net_driver [$block findNet $name]]]
  foreach iterm [$parent getITerms] {
    set sibling [$iterm getInst]
    if {[is_tree_buffer $sibling] && ![$iterm isOutputSignal]} {
      foreach output [output_iterms $sibling] {
        set fullest [expr {max($fullest, [sink_count [$output getNet]])}]
      }
    }
  }
}
set capacity [expr {min($fullest, $fanout_limit)}]
# A new leaf buffer copies the widest leaf buffer of its driving net, since its flops lie
# further from that net than the flops of the net's own leaves.
proc leaf_master {parent} {
  set widest ""
  foreach iterm [$parent getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isOutputSignal] && [is_tree_buffer [$iterm getInst]]
        && ($widest eq "" || [$master getWidth] > [$widest getWidth])} {
      set widest $master
    }
  }
  return $widest
}

proc distance_to_center {inst} {
  lassign [$inst getLocation] x y
  return [expr {abs($x - $::center_x) + abs($y - $::center_y)}]
}
set slots {}
set parents {}
dict for {name count} $write_leaves {
  set net [$block findNet $name]
  set driver [net_driver $net]
  lassign [$driver getLocation] x y
  if {abs($x - $center_x) <= 2 * $half && abs($y - $center_y) <= 2 * $half && [sink_count $net] < $capacity} {
    lappend slots [list $name [expr {$capacity - [sink_count $net]}] [distance_to_center $driver] spare]
  }
  set parent [input_net $driver]
  if {[is_tree_buffer [net_driver $parent]]} {
    dict incr parents [$parent getName] $count
  }
}
set slots [lsort -index 2 -integer $slots]
set left [llength $new_registers]
set taken {}
set room 0
foreach slot $slots {
  incr room [lindex $slot 1]
}
if {$room >= $left} {
  foreach slot $slots {
    lassign $slot name room
    if {$left > 0} {
      set count [expr {min($room, $left)}]
      lappend taken [list $name $count spare]
      incr left -$count
    }
  }
}
set new_leaves [expr {($left + $capacity - 1) / $capacity}]
set created 0
foreach {parent count} [lsort -stride 2 -index 1 -integer -decreasing $parents] {
  set room [expr {$fanout_limit - [sink_count [$block findNet $parent]]}]
  while {$room > 0 && $created < $new_leaves} {
    incr created
    set size [expr {$left / ($new_leaves - $created + 1)}]
    incr left -$size
    set buffer [odb::dbInst_create $block [leaf_master [$block findNet $parent]] eco_clock_leaf_$created]
    set net [odb::dbNet_create $block eco_clock_leaf_${created}_net]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [$block findNet $parent]
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    lappend new_cells $buffer
    lappend taken [list [$net getName] $size new $parent]
    incr room -1
  }
}
if {$created < $new_leaves} {
  error "eco: [expr {$new_leaves - $created}] leaf buffers found no driving net with spare fanout"
}
proc parent_distance {entry} {
  if {[lindex $entry 2] ne "new"} {
    return 0
  }
  return [distance_to_center [net_driver [[ord::get_db_block] findNet [lindex $entry 3]]]]
}
set ranked {}
foreach entry $taken {
  lappend ranked [list $entry [parent_distance $entry]]
}
set taken {}
foreach pair [lsort -index 1 -integer -decreasing $ranked] {
  lappend taken [lindex $pair 0]
}

# Flops go to the leaves, the leaves of the farthest driving nets first: each leaf takes the
# flops nearest the buffer that drives it, or, for a new leaf, the buffer that drives its
# driving net.
set waiting $new_registers
set assignment {}
set strips {}
foreach entry $taken {
  lassign $entry name count kind
  set net [$block findNet $name]
  if {$kind eq "spare"} {
    lassign [[net_driver $net] getLocation] dx dy
    set ranked {}
    foreach flop $waiting {
      lassign [$flop getLocation] fx fy
      lappend ranked [list $flop [expr {abs($fx - $dx) + abs($fy - $dy)}]]
    }
    set chosen {}
    foreach pair [lrange [lsort -index 1 -integer $ranked] 0 [expr {$count - 1}]] {
      lappend chosen [lindex $pair 0]
    }
  } else {
    # the new leaves of one driving net share the flops nearest it, in strips from west to east
    set parent [lindex $entry 3]
    if {![dict exists $strips $parent]} {
      set total 0
      foreach other $taken {
        if {[lindex $other 2] eq "new" && [lindex $other 3] eq $parent} {
          incr total [lindex $other 1]
        }
      }
      lassign [[net_driver [$block findNet $parent]] getLocation] dx dy
      set ranked {}
      foreach flop $waiting {
        lassign [$flop getLocation] fx fy
        lappend ranked [list $flop [expr {abs($fx - $dx) + abs($fy - $dy)}] $fx]
      }
      dict set strips $parent [lsort -index 2 -integer [lrange [lsort -index 1 -integer $ranked] 0 [expr {$total - 1}]]]
    }
    set chosen {}
    foreach triple [lrange [dict get $strips $parent] 0 [expr {$count - 1}]] {
      lappend chosen [lindex $triple 0]
    }
    dict set strips $parent [lrange [dict get $strips $parent] $count end]
  }
  foreach flop $chosen {
    [$flop findITerm CLK] connect $net
    set waiting [lsearch -all -inline -not -exact $waiting $flop]
  }
  dict set assignment $name $chosen
}
if {[llength $waiting] > 0} {
  error "eco: [llength $waiting] mask flops found no clock leaf"
}

# A new leaf buffer sits beside the buffer that drives its driving net, which then gains
# little wire, so that the released leaves below that net lose less of their arrival.
set list [open $::env(ECO_LEAVES) w]
foreach entry $taken {
  lassign $entry name count kind parent
  set net [$block findNet $name]
  if {$kind eq "new"} {
    set buffer [net_driver $net]
    $buffer setLocation {*}[[net_driver [$block findNet $parent]] getLocation]
    $buffer setPlacementStatus PLACED
  } else {
    set parent [[input_net [net_driver $net]] getName]
  }
  puts $list "$name\t$kind\t$parent\t[[net_driver $net] getName]"
  puts $report "leaf $name $kind sinks [sink_count $net] mask_flops $count parent $parent"
}
close $list

# Constant pins of the new flops share tie cells within the fanout limit, each tie at the
# center of its pins' flops, taken in leaf order.
proc center_of {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}
set order {}
foreach entry $taken {
  lappend order {*}[dict get $assignment [lindex $entry 0]]
}
foreach value {0 1} {
  set pins {}
  foreach flop $order {
    foreach entry $tied_pins {
      lassign $entry inst pin bit
      if {$inst eq $flop && $bit == $value} {
        lappend pins [list $inst $pin]
      }
    }
  }
  for {set first 0} {$first < [llength $pins]} {incr first $fanout_limit} {
    set chunk [lrange $pins $first [expr {$first + $fanout_limit - 1}]]
    set net [tie_net $value]
    set flops {}
    foreach pair $chunk {
      lassign $pair inst pin
      [$inst findITerm $pin] connect $net
      lappend flops $inst
    }
    set tie [net_driver $net]
    $tie setLocation {*}[center_of $flops]
    $tie setPlacementStatus PLACED
  }
}
puts $report "tie_cells $::tie_count"

# scan: enable and chain
# The mask flops go into the chain at the link between two register-file flops nearest the
# group, leaf by leaf, so that only the links between leaves see skew.
set scan_pin $::env(SCAN_DATA_PIN)
set enable_pin $::env(SCAN_ENABLE_PIN)
set link ""
foreach inst [$block getInsts] {
  if {![string match u_regs.* [$inst getName]] || [$inst findITerm $scan_pin] eq "NULL"
      || [lsearch -exact $new_registers $inst] >= 0} {
    continue
  }
  set scan_net [[$inst findITerm $scan_pin] getNet]
  set driver [net_driver $scan_net]
  if {$driver eq "" || ![string match u_regs.* [$driver getName]] || ![[$driver getMaster] isSequential]
      || [lsearch -exact $new_registers $driver] >= 0} {
    continue
  }
  set distance [expr {[distance_to_center $driver] + [distance_to_center $inst]}]
  if {$link eq "" || $distance < [lindex $link 3]} {
    set link [list $driver $inst $scan_net $distance]
  }
}
if {$link eq ""} {
  error "eco: no scan link between register-file flops"
}
lassign $link from to scan_net
set enable [[$to findITerm $enable_pin] getNet]
set previous $scan_net
foreach flop $order {
  [$flop findITerm $scan_pin] connect $previous
  [$flop findITerm $enable_pin] connect $enable
  set previous [[lindex [output_iterms $flop] 0] getNet]
}
[$to findITerm $scan_pin] disconnect
[$to findITerm $scan_pin] connect $previous
puts $report "scan_link [$from getName] -> [llength $order] mask flops -> [$to getName]"

# legalization of the new cells, the group's box still holding the mask flops
detailed_placement
foreach flop $new_registers {
  $group removeInst $flop
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
dict for {name state} $released {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst isPlaced]} {
    $inst setPlacementStatus [lindex $state 3]
  }
}
check_placement -verbose

# distance of each masking gate from its register, in rows
set distances {}
dict for {gate register} $masking_gates {
  lassign [$register getLocation] rx ry
  lassign [$gate getLocation] gx gy
  lappend distances [expr {double(abs($gx - $rx) + abs($gy - $ry)) / $row_height}]
}
set distances [lsort -real $distances]
puts $report [format "masking_gate_distance_rows mean %.2f median %.2f max %.2f" \
  [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] \
  [lindex $distances [expr {[llength $distances] / 2}]] [lindex $distances end]]
write_db $::env(RESULTS_DIR)/eco_3_place.odb
