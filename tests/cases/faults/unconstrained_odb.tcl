read_db $::env(RESULTS_DIR)/$::env(FAULT_STAGE).odb
set block [ord::get_db_block]

# the first register of the register file, by name, with its D pin on a new input port that
# has no input delay
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match u_regs.* $name] && [[$inst getMaster] isSequential] && [$inst findITerm D] ne "NULL"} {
    lappend registers $name
  }
}
set register [$block findInst [lindex [lsort $registers] 0]]
set data [$register findITerm D]
$data disconnect
set net [odb::dbNet_create $block fault_unconstrained]
odb::dbBTerm_create $net fault_unconstrained
$data connect $net

write_db $::env(FAULT_ODB)
file copy -force $::env(RESULTS_DIR)/$::env(FAULT_STAGE).sdc [file rootname $::env(FAULT_ODB)].sdc
set note [open $::env(FAULT_NOTE) w]
puts $note "unconstrained [string map {\\ {}} [$register getName]]/D"
close $note
