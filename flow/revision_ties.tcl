# The floorplan step's dead-logic removal deletes the unused tie of each REVISION pair, and
# its tie repair moves the used one beside its load, so both ties of every pair are set
# dont_touch before them. A change of metal alone can then move a bit to its other tie.
set block [ord::get_db_block]
set ties {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_regs\.revision_bit\[\d+\]\.u_tie_pair\.\w+\.u_tie_(high|low)$} $name]} {
    lappend ties $name
  }
}
if {[llength $ties] != 64} {
  error "revision ties: [llength $ties] found in the netlist, 64 expected"
}
set_dont_touch [get_cells $ties]
puts "revision ties: [llength $ties] set dont_touch"
