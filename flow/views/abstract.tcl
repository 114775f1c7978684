source [file join [file dirname [info script]] read_design.tcl]
if {[file extension $::env(VIEWS_DESIGN)] eq ".odb"} {
  write_def [file join $::env(VIEWS_DIR) work $design.def]
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set microns [expr {double([$tech getDbUnitsPerMicron])}]
set die [$block getDieArea]

# the notch, blocked for placement in the die's north-west corner
set notches {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] == [$die xMin] && [$box yMax] == [$die yMax]} {
    lappend notches $box
  }
}
if {[llength $notches] != 1} {
  error "abstract: [llength $notches] placement blockages in the north-west corner of the die, not one notch"
}
set notch [lindex $notches 0]

# The notch's obstructions are dropped, since they would put every layer into the abstract,
# TopMetal2 on IHP too.
set dropped 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] >= [$notch xMin] && [$box yMin] >= [$notch yMin]
      && [$box xMax] <= [$notch xMax] && [$box yMax] <= [$notch yMax]} {
    odb::dbObstruction_destroy $obstruction
    incr dropped
  }
}
puts "abstract: $dropped obstructions of the notch left out"

# Every routing layer up to that of the supply pins is the block's. Obstructing them here gives
# the placed design, which has no signal wires yet, the abstract of the routed one.
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
    }
  }
}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= 1 && $level <= $top_level} {
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$notch yMin]
    odb::dbObstruction_create $block $layer [$notch xMax] [$notch yMin] [$die xMax] [$die yMax]
  }
}

# abstract, then the L outline
set raw [file join $::env(VIEWS_DIR) work ${design}_raw.lef]
write_abstract_lef -bloat_occupied_layers $raw
set notch_microns [lmap value [list [$notch xMin] [$notch yMin] [$notch xMax] [$notch yMax]] {
  expr {$value / $microns}
}]
puts [exec python3 [file join [file dirname [info script]] abstract_outline.py] \
  --notch {*}$notch_microns --tech-lef $::env(TECH_LEF) $raw [file join $::env(VIEWS_DIR) $design.lef]]
