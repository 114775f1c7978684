set db [ord::get_db]
set block [ord::get_db_block]
set side [[$block getDieArea] xMax]
set half [expr {$side / 2}]
set units [$block getDbUnitsPerMicron]

# free row space after global placement
# Placed cells are not on sites yet, so each counts in the row that holds its centre, where
# the legalizer will most likely put it. Fixed cells count in every row that they cross. The
# revision ties are left out, since they are placed again below.
set ::spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::spare_rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient]]
  set ::spare_taken([$box yMin]) {}
}
set ::spare_rows [lsort -integer -index 0 $::spare_rows]
set row_height [expr {[lindex $::spare_rows 0 1] - [lindex $::spare_rows 0 0]}]
set first_row [lindex $::spare_rows 0 0]

proc revision_tie {inst} {
  return [regexp {^u_regs\.revision_bit\[\d+\]\.u_tie_pair\.\w+\.u_tie_(high|low)$} \
    [string map {\\ {}} [$inst getName]]]
}

foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [revision_tie $inst]} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst isFixed]} {
    set low [$box yMin]
    set high [$box yMax]
  } else {
    set low [expr {([$box yMin] + [$box yMax]) / 2}]
    set high [expr {$low + 1}]
  }
  set index [expr {max(0, ($low - $first_row) / $row_height)}]
  for {set y [expr {$first_row + $index * $row_height}]} {$y < $high} {incr y $row_height} {
    if {[info exists ::spare_taken($y)]} {
      lappend ::spare_taken($y) [list [$box xMin] [$box xMax]]
    }
  }
}
foreach row $::spare_rows {
  set y [lindex $row 0]
  set ::spare_taken($y) [lsort -integer -index 0 $::spare_taken($y)]
}

# The free sites nearest to a point for a cell of the given width, in the row that brings
# the cell's centre closest to it. The place is taken at once.
proc take_nearest_sites {width x y} {
  set best {}
  set best_distance inf
  foreach row [lsort -real -index 0 [lmap row $::spare_rows {
      list [expr {abs(([lindex $row 0] + [lindex $row 1]) / 2.0 - $y)}] {*}$row }]] {
    lassign $row dy row_low row_high row_start row_end step orient
    if {$dy >= $best_distance} {
      break
    }
    set cursor $row_start
    foreach taken [concat $::spare_taken($row_low) [list [list $row_end $row_end]]] {
      lassign $taken taken_start taken_end
      set start [expr {$row_start + (($cursor - $row_start + $step - 1) / $step) * $step}]
      set last [expr {$row_start + (($taken_start - $width - $row_start) / $step) * $step}]
      if {$start <= $last} {
        set wanted [expr {$row_start + round(($x - $width / 2.0 - $row_start) / $step) * $step}]
        set place [expr {min(max($wanted, $start), $last)}]
        set distance [expr {hypot($place + $width / 2.0 - $x, $dy)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best [list $place $row_low $orient]
        }
      }
      set cursor [expr {max($cursor, $taken_end)}]
    }
  }
  if {$best eq ""} {
    error "spares: no free sites for a cell of width $width near ($x, $y)"
  }
  lassign $best place row_low
  lappend ::spare_taken($row_low) [list $place [expr {$place + $width}]]
  set ::spare_taken($row_low) [lsort -integer -index 0 $::spare_taken($row_low)]
  return $best
}

proc place_fixed {inst place} {
  lassign $place x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# revision tie pairs
# Each pair stands side by side, tie-high to the west, at the global place of the tie that
# its bit uses, which the placer put beside the bit's read gate in the register file.
set pairs {}
foreach inst [$block getInsts] {
  if {[revision_tie $inst]} {
    regexp {revision_bit\\?\[(\d+)\\?\]\..*u_tie_(high|low)$} [$inst getName] -> bit level
    dict set pairs $bit $level $inst
  }
}
if {[dict size $pairs] != 32} {
  error "spares: [dict size $pairs] revision tie pairs found, 32 expected"
}
set farthest 0.0
dict for {bit pair} $pairs {
  set used {}
  foreach level {high low} {
    set output [lindex [[dict get $pair $level] getITerms] 0]
    foreach iterm [[dict get $pair $level] getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {[$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
      lappend used [dict get $pair $level]
    }
  }
  if {[llength $used] != 1} {
    error "spares: revision bit $bit has [llength $used] ties in use, not one"
  }
  set high [dict get $pair high]
  set low [dict get $pair low]
  set high_width [[$high getMaster] getWidth]
  set box [[lindex $used 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set place [take_nearest_sites [expr {$high_width + [[$low getMaster] getWidth]}] $x $y]
  place_fixed $high $place
  place_fixed $low [lreplace $place 0 0 [expr {[lindex $place 0] + $high_width}]]
  set distance [expr {hypot([lindex $place 0] + $high_width - $x, [lindex $place 1] + $row_height / 2.0 - $y)}]
  set farthest [expr {max($farthest, $distance)}]
}
puts [format "revision ties: %d pairs placed side by side, at most %.2f um from the used tie's global place" \
  [dict size $pairs] [expr {$farthest / $units}]]

# spare groups
# A grid of 7 by 7 points over the box, each at the centre of its square, less the nine in
# the notch. Each group's cells take the free sites nearest to its point, largest first, and
# are then fixed. Names are spare_cCOLUMN_rROW_ROLE_N, columns counted from the west and rows
# from the south, so that an ECO finds a spare by its prefix and master. The tie-low nets are
# spare_cCOLUMN_rROW_low, then _low_2 and on where a group has more than one tie-low.
set scan_enable_pin $::env(SCAN_ENABLE_PIN)
set clock_net [[$block findBTerm clk] getNet]
set pitch [expr {$side / 7.0}]
set cells {}
set tie_lows 0
foreach entry $::env(SPARE_CELLS) {
  lassign [split $entry :] role master_name count
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no cell $master_name in the libraries"
  }
  lappend cells [list $role $master $count [$master getWidth]]
  if {$role eq "tielo"} {
    set tie_lows $count
  }
}
set cells [lsort -integer -decreasing -index 3 $cells]

# Where the libraries limit the fanout, each tie-low takes tied inputs up to the limit before
# the next one takes any.
set tie_fanout inf
if {[env_var_exists_and_non_empty SPARE_TIE_FANOUT]} {
  set tie_fanout $::env(SPARE_TIE_FANOUT)
}

proc tie_low_net {nets limit} {
  foreach net $nets {
    set inputs 0
    foreach iterm [$net getITerms] {
      incr inputs [$iterm isInputSignal]
    }
    if {$inputs < $limit} {
      return $net
    }
  }
  error "spares: the tie-lows of [[lindex $nets 0] getName] have no room for another input at a fanout of $limit"
}

# the scan enable of the nearest scan flop, whichever buffer drives it
proc nearest_scan_enable {x y} {
  set best "NULL"
  set best_distance inf
  foreach inst [[ord::get_db_block] getInsts] {
    set enable [$inst findITerm $::env(SCAN_ENABLE_PIN)]
    if {$enable eq "NULL" || [$enable getNet] eq "NULL" || [string match spare_* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {hypot($inst_x - $x, $inst_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [$enable getNet]
    }
  }
  return $best
}

# The corner's routing channel, where the half-sorter buses and the density broadcast cross,
# is closed to the groups, so that a group whose point falls in it takes the nearest free
# sites outside.
if {[env_var_exists_and_non_empty SPARE_CHANNEL]} {
  lassign [lmap fraction $::env(SPARE_CHANNEL) { expr {round($fraction * $side)} }] x1 y1 x2 y2
  foreach row $::spare_rows {
    lassign $row row_low row_high
    if {$row_high > $y1 && $row_low < $y2} {
      lappend ::spare_taken($row_low) [list $x1 $x2]
      set ::spare_taken($row_low) [lsort -integer -index 0 $::spare_taken($row_low)]
    }
  }
  puts [format "spares: channel (%.2f, %.2f) to (%.2f, %.2f) um closed to the groups" \
    [expr {$x1 / double($units)}] [expr {$y1 / double($units)}] [expr {$x2 / double($units)}] [expr {$y2 / double($units)}]]
}

set groups 0
set spare_count 0
set farthest 0.0
set kept {}
set kept_nets {}
for {set column 0} {$column < 7} {incr column} {
  for {set row 0} {$row < 7} {incr row} {
    set x [expr {($column + 0.5) * $pitch}]
    set y [expr {($row + 0.5) * $pitch}]
    if {$x < $half && $y > $half} {
      continue
    }
    set prefix spare_c${column}_r${row}
    set low_net [odb::dbNet_create $block ${prefix}_low]
    set high_net [odb::dbNet_create $block ${prefix}_high]
    lappend kept_nets ${prefix}_low ${prefix}_high
    set low_nets [list $low_net]
    for {set number 2} {$number <= $tie_lows} {incr number} {
      lappend low_nets [odb::dbNet_create $block ${prefix}_low_$number]
      lappend kept_nets ${prefix}_low_$number
    }
    set flops {}
    foreach cell $cells {
      lassign $cell role master count box_width
      for {set number 1} {$number <= $count} {incr number} {
        set inst [odb::dbInst_create $block $master ${prefix}_${role}_${number}]
        set place [take_nearest_sites $box_width $x $y]
        place_fixed $inst $place
        set distance [expr {hypot([lindex $place 0] + $box_width / 2.0 - $x,
                                  [lindex $place 1] + $row_height / 2.0 - $y)}]
        set farthest [expr {max($farthest, $distance)}]
        incr spare_count
        if {[$inst findITerm $::env(SCAN_DATA_PIN)] ne "NULL"} {
          lappend flops $inst
          continue
        }
        lappend kept [$inst getName]
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] ne "SIGNAL"} {
            continue
          }
          if {[$iterm isOutputSignal]} {
            if {$role eq "tiehi"} {
              $iterm connect $high_net
            } elseif {$role eq "tielo"} {
              $iterm connect [lindex $low_nets [expr {$number - 1}]]
            }
          } elseif {[$master getType] ne "CORE_ANTENNACELL"} {
            $iterm connect [tie_low_net $low_nets $tie_fanout]
          }
        }
      }
    }

    # The spare flop takes D from the tie-low and any other input, such as a reset, from the
    # tie-high. It is an ungated sink of clk, and the stitching puts it on a chain. It is not
    # dont_touch, since the tree builder stops on such a flop.
    foreach flop $flops {
      foreach iterm [$flop getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" && [$iterm getSigType] ne "CLOCK"} {
          continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
          continue
        } elseif {$pin eq "D"} {
          $iterm connect [tie_low_net $low_nets $tie_fanout]
        } elseif {$pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {$pin eq $scan_enable_pin} {
          $iterm connect [nearest_scan_enable $x $y]
        } elseif {$pin ne $::env(SCAN_DATA_PIN)} {
          $iterm connect $high_net
        }
      }
      foreach iterm [$flop getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect [odb::dbNet_create $block [$flop getName]_scan]
          break
        }
      }
    }
    incr groups
  }
}
set_dont_touch [get_cells $kept]
set_dont_touch [get_nets $kept_nets]
global_connect
puts [format "spares: %d groups, %d cells, at most %.2f um from their points" \
  $groups $spare_count [expr {$farthest / $units}]]
set loads [lmap net $low_nets { expr {[llength [$net getITerms]] - 1} }]
puts "spares: the tie-low nets of ${prefix} drive [join $loads {, }] inputs"
