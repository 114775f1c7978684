set block [ord::get_db_block]

# clock wires as the tree routes them
if {[env_var_exists_and_non_empty CLOCK_WIRE_LAYER]} {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}

# clock gates, each at the centre of the registers that it drives
# The placer pulls the gates of a unit together along their enable net, up to 40 um from
# their registers on ASAP7, and the gated branch would have to make that up.
set gated_nets {}
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL"} {
    continue
  }
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [[$gated getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count > 0} {
    $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
  }
  lappend gated_nets [[$gated getNet] getName]
}
detailed_placement

# The trunk's buffers are placed here and legalized with the tree's.
proc trunk_buffer {name net x y} {
  lassign $::env(CLOCK_TRUNK_BUFFER) cell input output
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm $input] connect $net
  set driven [odb::dbNet_create $block ${name}_net]
  $driven setSigType CLOCK
  [$buffer findITerm $output] connect $driven
  return $driven
}

# root on the south edge, above the clk pin
set clock_net [[$block findBTerm clk] getNet]
set sinks [$clock_net getITerms]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_net [trunk_buffer clock_root $clock_net [$pin_box xMin] [[$block getCoreArea] yMin]]
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $root_net
}

# trunk: one branch for each part of the L, at the centre of the clock pins that it takes
set half [expr {[[$block getDieArea] xMax] / 2}]
foreach part {west_arm corner north_arm} {
  set members($part) {}
  set part_x($part) 0.0
  set part_y($part) 0.0
}
foreach iterm $sinks {
  lassign [[$iterm getInst] getLocation] x y
  if {$y >= $half} {
    set part north_arm
  } elseif {$x < $half} {
    set part west_arm
  } else {
    set part corner
  }
  lappend members($part) $iterm
  set part_x($part) [expr {$part_x($part) + $x}]
  set part_y($part) [expr {$part_y($part) + $y}]
}
set tree_nets [list [$root_net getName]]
foreach part {west_arm corner north_arm} {
  set count [llength $members($part)]
  if {$count == 0} {
    error "clock trunk: no clock pin in the $part"
  }
  set branch [trunk_buffer clock_trunk_$part $root_net \
    [expr {$part_x($part) / $count}] [expr {$part_y($part) / $count}]]
  foreach iterm $members($part) {
    $iterm disconnect
    $iterm connect $branch
  }
  lappend tree_nets [$branch getName]
  puts "clock trunk: $part takes $count clock pins"
}

# clock buffers barred from the tree until its repair
if {[env_var_exists_and_non_empty CTS_DONT_USE]} {
  set_dont_use [get_lib_cells $::env(CTS_DONT_USE)]
}

# gated branches first
# Built in one call with the trunk, the gated branches came out 200 ps later than the free
# ones on ASAP7. Built first, their insertion delay is known when the trunk's tree is
# balanced over the gates and the free registers. A net behind a gate gets a tree only
# if it is named.
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $gated_nets

# root and trunk, and pclk, in the flow's own call
lappend tree_nets [[[$block findBTerm pclk] getNet] getName]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tree_nets]]
