# cells that are dont_touch in the start database
read_db $::env(METAL_ECO_START_ODB)
set kept_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend kept_cells [$inst getName]
  }
}
set kept_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    lappend kept_nets [$net getName]
  }
}
odb::dbChip_destroy [[ord::get_db] getChip]

# The layout is read from the change's DEF, whose rewiring needed no release of a cell, and
# the start's dont_touch marks are set again.
read_def $::env(METAL_ECO_DEF)
set block [ord::get_db_block]
foreach name $kept_cells {
  [$block findInst $name] setDoNotTouch 1
}
foreach name $kept_nets {
  [$block findNet $name] setDoNotTouch 1
}
puts "dont_touch cells [llength $kept_cells] nets [llength $kept_nets]"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
