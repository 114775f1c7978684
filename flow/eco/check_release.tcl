source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_CHECK_ODB) 6_0_release.sdc
set db [ord::get_db]
set block [ord::get_db_block]

# the cells that the edits removed as dead logic
set removed {}
set list [open $::env(ECO_REMOVED)]
foreach line [split [read $list] \n] {
  if {$line ne ""} {
    dict set removed [lindex [split $line \t] 0] 1
  }
}
close $list

# Every other released cell, fillers aside, is where it was and of its master.
set moved 0
set resized 0
set vanished 0
set list [open $::env(RESULTS_DIR)/eco_release_cells.txt]
foreach line [split [read $list] \n] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line \t] name master x y state
  if {[[$db findMaster $master] getType] eq "CORE_SPACER" || [dict exists $removed $name]} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    incr vanished
    puts "eco check: released cell $name is gone"
    continue
  }
  lassign [$inst getLocation] now_x now_y
  if {$now_x != $x || $now_y != $y} {
    incr moved
    puts "eco check: released cell $name moved"
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
    puts "eco check: released cell $name changed from $master to [[$inst getMaster] getName]"
  }
}
close $list
set out [open $::env(ECO_CHECK_RESULT) w]
puts $out "released_cells_moved $moved"
puts $out "released_cells_resized $resized"
puts $out "released_cells_gone $vanished"
if {$moved || $resized || $vanished} {
  puts $out "eco check FAIL"
  close $out
  error "eco check: $moved released cells moved, $resized resized and $vanished gone beyond the dead logic"
}
puts $out "eco check PASS"
close $out
