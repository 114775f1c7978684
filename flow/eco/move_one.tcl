source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_4_repair.odb 6_0_release.sdc
set block [ord::get_db_block]

# a deliberately faulty copy: the first released register of the register file moved by one row
set inst ""
foreach candidate [$block getInsts] {
  if {$inst eq "" && [[$candidate getMaster] isSequential] && [string match u_regs.* [$candidate getName]]
      && ![string match u_regs.phi_mask* [$candidate getName]]} {
    set inst $candidate
  }
}
puts "moved [$inst getName]"
lassign [$inst getLocation] x y
set height [[[lindex [$block getRows] 0] getSite] getHeight]
$inst setLocation $x [expr {$y + $height}]
write_db $::env(RESULTS_DIR)/eco_fault_moved.odb
