# A database of the flow carries its technology, while a DEF needs the LEF files.
if {[file extension $::env(VIEWS_DESIGN)] eq ".odb"} {
  read_db $::env(VIEWS_DESIGN)
} else {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $::env(VIEWS_DESIGN)
}
set design [[ord::get_db_block] getName]
file mkdir [file join $::env(VIEWS_DIR) work]

# A layout with signal wires has its clock tree too, and is timed with propagated clocks
# and extracted parasitics. Before routing, clocks are ideal and wires estimated.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set ::clock_tree_built $routed
