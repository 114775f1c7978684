read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
set block [ord::get_db_block]

set registers {}
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
    lappend registers [$inst getName]
  } elseif {![$master isSequential] && [regexp {^(NAND2|sg13g2_nand2_)} [$master getName]]} {
    lappend logic [$inst getName]
  }
}
lassign [lsort $registers] unclocked clocked
set gate [lindex [lsort $logic] 0]

# one register off its clock, and a NAND gate's input on another register's clock net
set clock_net [[[$block findInst $clocked] findITerm CLK] getNet]
[[$block findInst $unclocked] findITerm CLK] disconnect
set input [[$block findInst $gate] findITerm A]
$input disconnect
$input connect $clock_net

write_db $::env(FAULT_ODB)
set note [open $::env(FAULT_NOTE) w]
puts $note "unclocked [string map {\\ {}} $unclocked]"
puts $note "on_clock [string map {\\ {}} $gate]"
close $note
