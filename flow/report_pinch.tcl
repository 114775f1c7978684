source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set microns [expr {double([$tech getDbUnitsPerMicron])}]
set side [[$block getDieArea] xMax]
set half [expr {$side / 2}]
set out [open $::env(REPORT_FILE) w]
proc line {text} {
  upvar out out
  puts $out $text
  puts $text
}

# The west arm meets the corner across x = s/2 below the notch, and the north arm meets it
# across y = s/2 east of the notch. A net crosses a side when it has pins in both parts.
proc part {x y half} {
  if {$y >= $half} {
    return [expr {$x >= $half ? "north_arm" : "notch"}]
  }
  return [expr {$x < $half ? "west_arm" : "corner"}]
}

proc net_class {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [string map {\\ {}} [[$iterm getInst] getName]]
  }
  if {[lsearch -regexp $names {^u_sort_network\.}] >= 0} {
    return half_sorter
  }
  if {[lsearch -regexp $names {^u_(median|eta_smoother|area_multiply)\.}] >= 0} {
    return density
  }
  return other
}

foreach pinch {west north} {
  foreach class {half_sorter density other} {
    set crossing($pinch,$class) 0
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net isSpecial]} {
    continue
  }
  set parts {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend parts [part $x $y $half]
  }
  set parts [lsort -unique $parts]
  set class [net_class $net]
  if {"corner" in $parts && "west_arm" in $parts || "north_arm" in $parts && "west_arm" in $parts} {
    incr crossing(west,$class)
  }
  if {"corner" in $parts && "north_arm" in $parts || "north_arm" in $parts && "west_arm" in $parts} {
    incr crossing(north,$class)
  }
}

# Tracks across each side: wires that cross x = s/2 run east and west, on the horizontal
# layers, and those that cross y = s/2 on the vertical ones. A track under a supply shape on
# that layer at the side is counted as taken.
proc supply_boxes {layer} {
  set boxes {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $layer} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}

line [format "pinch side %.2f um, half-sorter, density and other nets crossing, tracks per layer" [expr {$half / $microns}]]
foreach {pinch direction} {west HORIZONTAL north VERTICAL} {
  set total [expr {$crossing($pinch,half_sorter) + $crossing($pinch,density) + $crossing($pinch,other)}]
  line [format "%s: %d nets cross (half_sorter %d, density %d, other %d)" $pinch $total \
    $crossing($pinch,half_sorter) $crossing($pinch,density) $crossing($pinch,other)]
  set free_total 0
  foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getDirection] ne $direction} {
      continue
    }
    set grid [$block findTrackGrid $layer]
    set supplies [supply_boxes $layer]
    set tracks 0
    set taken 0
    if {$direction eq "HORIZONTAL"} {
      set positions [$grid getGridY]
      set span [list 0 $half]
    } else {
      set positions [$grid getGridX]
      set span [list $half $side]
    }
    foreach track $positions {
      if {$track < [lindex $span 0] || $track > [lindex $span 1]} {
        continue
      }
      incr tracks
      foreach box $supplies {
        lassign $box x1 y1 x2 y2
        if {$direction eq "HORIZONTAL" && $y1 <= $track && $track <= $y2 && $x1 <= $half && $half <= $x2
            || $direction eq "VERTICAL" && $x1 <= $track && $track <= $x2 && $y1 <= $half && $half <= $y2} {
          incr taken
          break
        }
      }
    }
    set free [expr {$tracks - $taken}]
    incr free_total $free
    line [format "%s %s: %d tracks, %d under supply shapes, %d free" $pinch $name $tracks $taken $free]
  }
  line [format "%s: %d free tracks for %d nets, %.1f%%" $pinch $free_total $total \
    [expr {100.0 * $total / max($free_total, 1)}]]
}
close $out
