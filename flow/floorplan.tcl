set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set side [$die xMax]
set half [expr {$side / 2}]
set margin_x [expr {[$core xMin] - [$die xMin]}]
set margin_y [expr {[$core yMin] - [$die yMin]}]

# rows of the L
# Rows that reach within one margin of the notch restart on the first site east of it.
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $half - $margin_y} {
    continue
  }
  set site [$row getSite]
  set step [$row getSpacing]
  set sites [expr {($half + $margin_x - [$box xMin] + $step - 1) / $step}]
  set start [expr {[$box xMin] + $sites * $step}]
  set count [expr {[$row getSiteCount] - $sites}]
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $start [$box yMin] $orient $direction $count $step
  incr cut
}
puts "L outline: side [expr {$side / double([$tech getDbUnitsPerMicron])}] um, $cut rows start east of the notch"

# notch closed to cells and to every layer
odb::dbBlockage_create $block 0 $half $half $side
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer 0 $half $half $side
  }
}

source [file join [file dirname [info script]] pins.tcl]
