# Pins on the notch edges lie inside the die box, so every pin is placed by coordinates, on a
# track of its layer, and reaches into the L from its edge. Each group is spread evenly
# between two fractions of the side.
proc place_along {edge from to ports} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set microns [expr {double([$tech getDbUnitsPerMicron])}]
  set side [expr {[[$block getDieArea] xMax] / $microns}]
  set half [expr {$side / 2}]
  if {$edge in {south notch_north}} {
    set layer [$tech findLayer $::env(PINS_ON_HORIZONTAL_EDGES)]
    set tracks [[$block findTrackGrid $layer] getGridX]
  } else {
    set layer [$tech findLayer $::env(PINS_ON_VERTICAL_EDGES)]
    set tracks [[$block findTrackGrid $layer] getGridY]
  }
  set width [expr {[$layer getWidth] / $microns}]
  set depth [expr {max(4 * [$layer getPitch] / $microns, [$layer getArea] / $microns / $microns / $width)}]
  set depth [expr {ceil($depth * $microns) / $microns}]

  set count [llength $ports]
  set step [expr {($to - $from) * $side / $count}]
  set index 0
  foreach port $ports {
    set along [expr {($from * $side + ($index + 0.5) * $step) * $microns}]
    set nearest [lindex $tracks 0]
    foreach track $tracks {
      if {abs($track - $along) < abs($nearest - $along)} {
        set nearest $track
      }
    }
    set along [expr {$nearest / $microns}]
    switch -- $edge {
      south {
        set location [list $along [expr {$depth / 2}]]
        set size [list $width $depth]
      }
      notch_north {
        set location [list $along [expr {$half - $depth / 2}]]
        set size [list $width $depth]
      }
      notch_west {
        set location [list [expr {$half + $depth / 2}] $along]
        set size [list $depth $width]
      }
      east {
        set location [list [expr {$side - $depth / 2}] $along]
        set size [list $depth $width]
      }
    }
    place_pin -pin_name $port -layer [$layer getName] -location $location -pin_size $size
    incr index
  }
}

proc bits {name first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# tower inputs, facing the link receiver in the notch
# Towers 0 to 15 run east along the notch's north-facing edge, towers 16 to 31 north along
# its west-facing edge, so that towers 15 and 16 and the beat controls meet at the inner corner.
place_along notch_north 0.02 0.465 [bits tower_in_data 0 143]
place_along notch_north 0.465 0.495 {tower_in_last tower_in_first tower_in_valid}
place_along notch_west 0.52 0.98 [bits tower_in_data 144 287]

# tower outputs, toward the jet stage
place_along east 0.02 0.46 [bits tower_out_data 0 143]
place_along east 0.46 0.54 [concat tower_out_valid tower_out_first tower_out_last [bits tower_out_density 0 11]]
place_along east 0.54 0.98 [bits tower_out_data 144 287]

# scan, clocks, resets and the register interface
# clk sits at 7/12 of the side, under the centroid of the L.
set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_along south 0.02 0.46 $chains
place_along south 0.49 0.53 {scan_en test_mode}
place_along south 0.55 0.5667 rst_n
place_along south 0.575 0.5917 clk
place_along south 0.60 0.62 {pclk presetn}
place_along south 0.62 0.64 {scan_in[8] scan_out[8]}
place_along south 0.65 0.98 [concat apb_psel apb_penable apb_pwrite [bits apb_paddr 0 11] \
  [bits apb_pwdata 0 31] [bits apb_prdata 0 31] apb_pready apb_pslverr]

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: $unplaced"
}
