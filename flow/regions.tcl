set block [ord::get_db_block]
set side [[$block getDieArea] xMax]

# The delay line is a chain of registers without timing pressure, so the placer would spread
# it over the whole L. Each part gets a region: towers 0 to 15 run along the south edge,
# stages 1 to 6 in the west arm and 7 to 12 in the corner; towers 16 to 31 run along the
# north edge of the north arm for stages 1 to 8 and finish in the east of the corner's
# northern strip, which leaves the north arm room for its half-sorter. All regions keep
# clear of the inner corner, where the half-sorter buses and the pileup broadcast cross.
# Boxes are fractions of the side.
set regions {
  west_arm_delay {^u_delay_line\.half\[0\]\.stage\[[1-6]\]\.} {{0.01 0.01 0.49 0.15}}
  corner_south_delay {^u_delay_line\.half\[0\]\.stage\[([7-9]|1[0-2])\]\.} {{0.51 0.04 0.99 0.18}}
  north_arm_delay {^u_delay_line\.half\[1\]\.stage\[[1-8]\]\.} {{0.51 0.85 0.99 0.99}}
  corner_north_delay {^u_delay_line\.half\[1\]\.stage\[(9|1[0-2])\]\.} {{0.75 0.30 0.99 0.49}}
}

# DELAY_REGION_BOXES gives other boxes for some regions, by name, in another outline.
if {[env_var_exists_and_non_empty DELAY_REGION_BOXES]} {
  foreach {name boxes} $::env(DELAY_REGION_BOXES) {
    set index [lsearch -exact $regions $name]
    if {$index < 0 || $index % 3 != 0} {
      error "DELAY_REGION_BOXES names $name, which is no region"
    }
    lset regions [expr {$index + 2}] $boxes
  }
}

# The placer closes every region to the cells of no region, so regions hold only what they
# list, and release_regions.tcl removes them once the global placement is made: repair and
# clock tree buffers, and the legalizer, are then free.
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

foreach {name pattern boxes} $regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set region_area 0
  foreach box $boxes {
    lassign [lmap fraction $box { expr {round($fraction * $side)} }] x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set region_area [expr {$region_area + double($x2 - $x1) * ($y2 - $y1)}]
  }
  set group [odb::dbGroup_create $region $name]

  # registers, clock gates and named gates
  set members {}
  array unset member
  foreach inst [$block getInsts] {
    if {[regexp $pattern [plain_name $inst]]} {
      lappend members $inst
      set member($inst) 1
    }
  }

  # gates whose names tell no stage, with all inputs from the members, such as the inverters
  # between two delay stages
  set gates {}
  array unset gate_seen
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set gate [$load getInst]
        if {[$gate getGroup] ne "NULL" || [info exists member($gate)] || [info exists gate_seen($gate)]} {
          continue
        }
        set gate_seen($gate) 1
        set inside 1
        foreach input [$gate getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set driver [[$input getNet] getFirstOutput]
            if {$driver eq "NULL" || ![info exists member([$driver getInst])]} {
              set inside 0
            }
          }
        }
        if {$inside} {
          lappend gates $gate
        }
      }
    }
  }

  set cell_area 0
  foreach inst [concat $members $gates] {
    $group addInst $inst
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  if {[llength $members] == 0} {
    error "region $name matched no cell"
  }
  puts [format "region %s: %d cells by name, %d gates by their inputs, %.0f%% full" \
    $name [llength $members] [llength $gates] [expr {100 * $cell_area / $region_area}]]
}
