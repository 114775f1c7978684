set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# notch clearance on the pin layers
# The tower input pins end on the notch edges, where the notch's obstruction began, and
# the router counted each pin as a short to it. On the two pin layers the obstruction now
# keeps the spacing that a wide shape needs from them, which leaves no room for a wire.
set half [expr {[[$block getDieArea] xMax] / 2}]
set side [[$block getDieArea] xMax]
foreach name [list $::env(PINS_ON_HORIZONTAL_EDGES) $::env(PINS_ON_VERTICAL_EDGES)] {
  set layer [$tech findLayer $name]
  set gap [$layer getSpacing $side $side]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box xMax] == $half && [$box yMin] == $half} {
      odb::dbObstruction_destroy $obstruction
      odb::dbObstruction_create $block $layer 0 [expr {$half + $gap}] [expr {$half - $gap}] $side
      puts "notch obstruction on $name kept [expr {$gap / double([$tech getDbUnitsPerMicron])}] um from the pins"
    }
  }
}

# layer adjustments
if {[env_var_exists_and_non_empty GLOBAL_ROUTE_ADJUSTMENTS]} {
  foreach {layers adjustment} $::env(GLOBAL_ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $adjustment
  }
}

# delay cells for the hold repair that follows the routing, as in cts_repair.tcl
if {[env_var_exists_and_non_empty HOLD_DELAY_CELLS]} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}

# Before detailed routing the repair also pads every endpoint that meets hold by less than
# its own allowance for coupling and variation, up to 0.6% of the area, or 3% where the
# clock is skewed on purpose, unless the hold margin is below zero. Hold is repaired to the
# derived margin after the clock tree, and here only where it fails.
if {[env_var_exists_and_non_empty GLOBAL_ROUTE_HOLD_SLACK_MARGIN]} {
  set ::env(HOLD_SLACK_MARGIN) $::env(GLOBAL_ROUTE_HOLD_SLACK_MARGIN)
}
