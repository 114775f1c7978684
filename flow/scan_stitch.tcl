# spare cells and revision ties first, so that each spare flop joins a chain
source [file join [file dirname [info script]] spares.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set side [[$block getDieArea] xMax]

# The clock port behind a flop, through clock gates and buffers.
proc clock_port {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set upstream ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A} && [$iterm getNet] ne "NULL"} {
        set upstream [$iterm getNet]
      }
    }
    if {$upstream eq ""} {
      return ""
    }
    set net $upstream
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc port_buffer {name at} {
  lassign $::env(SCAN_PORT_BUFFER) cell input output
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $cell] ${name}_buffer]
  $buffer setLocation {*}$at
  $buffer setPlacementStatus PLACED
  return [list [$buffer findITerm $input] [$buffer findITerm $output]]
}

# scan flops by clock
set chains(clk) {}
set chains(pclk) {}
foreach inst [$block getInsts] {
  if {[$inst findITerm $::env(SCAN_DATA_PIN)] eq "NULL"} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![info exists chains($port)]} {
    error "scan flop [$inst getName] is clocked by '$port', neither clk nor pclk"
  }
  lappend chains($port) $inst
}

# Flops are taken in bands from the south edge up, west to east and back, so that each chain
# is a compact stretch of that path. A link then runs about 1 / (density * band) along a band
# and band / 3 across it, which is least for a band of sqrt(3 / density). Chains 0 to 7 share
# the clk flops and chain 8 holds the pclk flops. The flow sources this file inside a
# procedure, hence the global band height.
set rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows [expr {$rows + double([$box dx]) * [$box dy]}]
}
set flops [expr {[llength $chains(clk)] + [llength $chains(pclk)]}]
set ::scan_band [expr {round(sqrt(3 * $rows / $flops))}]
proc path_order {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  set row_a [expr {$ay / $::scan_band}]
  set row_b [expr {$by / $::scan_band}]
  if {$row_a != $row_b} {
    return [expr {$row_a - $row_b}]
  }
  return [expr {$row_a % 2 ? $bx - $ax : $ax - $bx}]
}

# Each synchronizer's second stage follows its first stage in the chain, so that the first
# stage's output feeds the second stage alone, scan path included, and no chain ends on a
# first stage.
proc synchronizer_pairs {flops} {
  set first {}
  set second {}
  foreach flop $flops {
    if {[regexp {^(.*)\.(meta|stable)_q} [$flop getName] -> prefix stage]} {
      dict set [expr {$stage eq "meta" ? "first" : "second"}] $prefix $flop
    }
  }
  set ordered {}
  foreach flop $flops {
    if {[regexp {^(.*)\.(meta|stable)_q} [$flop getName] -> prefix stage]
        && [dict exists $first $prefix] && [dict exists $second $prefix]} {
      if {$stage eq "meta"} {
        lappend ordered $flop [dict get $second $prefix]
      }
      continue
    }
    lappend ordered $flop
  }
  return $ordered
}

proc first_stage {flop} {
  return [regexp {\.meta_q} [$flop getName]]
}

# A link between two branches of the clock tree sees their skew and the derates on both,
# with no logic to absorb it. With SCAN_CLOCK_GROUPS set, the registers of each clock gate
# therefore stay together in the chain, as do the free registers of each part of the L,
# which the trunk feeds from one buffer. The groups follow one another in the band order
# of their first register, which lengthens the chains' wire.
proc clock_group {flop} {
  if {![env_var_exists_and_non_empty SCAN_CLOCK_GROUPS]} {
    return all
  }
  set net [[$flop findITerm CLK] getNet]
  if {[llength [$net getBTerms]] == 0} {
    return [$net getName]
  }
  lassign [$flop getLocation] x y
  set half [expr {[[[ord::get_db_block] getDieArea] xMax] / 2}]
  if {$y >= $half} {
    return free_north_arm
  }
  return [expr {$x < $half ? "free_west_arm" : "free_corner"}]
}
set groups {}
foreach flop [lsort -command path_order $chains(clk)] {
  dict lappend groups [clock_group $flop] $flop
}
set grouped {}
dict for {group flops} $groups {
  lappend grouped {*}$flops
}
set core [synchronizer_pairs $grouped]
puts "scan chains: [dict size $groups] clock groups on clk"
set count [llength $core]
set stitched {}
set first 0
for {set chain 0} {$chain < 8} {incr chain} {
  set last [expr {$chain == 7 ? $count - 1 : ($chain + 1) * $count / 8 - 1}]
  if {[first_stage [lindex $core $last]]} {
    incr last
  }
  lappend stitched $chain [lrange $core $first $last]
  set first [expr {$last + 1}]
}
lappend stitched 8 [synchronizer_pairs [lsort -command path_order $chains(pclk)]]

foreach {chain flops} $stitched {
  # scan input, through a port buffer
  set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set pin [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  lassign [port_buffer scan_in_$chain [list [$box xMin] [$box yMax]]] buffer_in buffer_out
  $buffer_in connect $scan_in
  set previous [odb::dbNet_create $block scan_in_${chain}_buffered]
  $buffer_out connect $previous

  foreach flop $flops {
    [$flop findITerm $::env(SCAN_DATA_PIN)] connect $previous
    set previous [output_net $flop]
  }

  # The RTL ties each scan output low, through a buffer or straight from the tie cell. A
  # buffer stays as the port buffer and takes the chain; a tie cell gives way to a new buffer.
  set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [[$scan_out getFirstOutput] getInst]
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] == 1} {
    set tie_net [[lindex $inputs 0] getNet]
    [lindex $inputs 0] connect $previous
    if {[llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [[$tie_net getFirstOutput] getInst]
      odb::dbNet_destroy $tie_net
    }
  } else {
    odb::dbInst_destroy $driver
    set pin [lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    lassign [port_buffer scan_out_$chain [list [$box xMin] [$box yMax]]] buffer_in buffer_out
    $buffer_in connect $previous
    $buffer_out connect $scan_out
  }
  puts "scan chain $chain: [llength $flops] flops"
}

# the port buffers join the supply nets by the rules of the grid script
global_connect
