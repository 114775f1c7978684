source [file join [file dirname [info script]] read_design.tcl]
foreach library $::env($::env(VIEWS_LIBRARIES)) {
  read_liberty $library
}

# constraints of the functional mode, as the timer reads them
read_sdc $::env(VIEWS_SDC)
if {$routed} {
  set_propagated_clock [all_clocks]
}
write_sdc [file join $::env(VIEWS_DIR) $design.sdc]

# netlists: the logic alone, and every cell with its supplies
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
  set signals [lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set mterm
  }]
  if {[llength $signals] == 0 || [$master getType] eq "CORE_ANTENNACELL"} {
    lappend physical [$master getName]
  }
}
puts "netlist: [llength $physical] physical cells left out of $design.v: $physical"
write_verilog -remove_cells $physical [file join $::env(VIEWS_DIR) $design.v]
write_verilog -include_pwr_gnd [file join $::env(VIEWS_DIR) ${design}_physical.v]
