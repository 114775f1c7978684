source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_4_repair.odb 6_0_release.sdc
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) a]
source [file join [file dirname [info script]] .. global_route.tcl]

# Nets whose pins changed lose their wires and are routed again; all others keep theirs.
set released {}
set list [open $::env(RESULTS_DIR)/eco_release_nets.txt]
foreach line [split [read $list] \n] {
  if {$line ne ""} {
    lassign [split $line \t] name key
    dict set released $name $key
  }
}
close $list
proc net_key {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

global_route -start_incremental
set touched 0
set added 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $released $name]} {
    incr added
    continue
  }
  if {[net_key $net] ne [dict get $released $name]} {
    incr touched
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
puts $report "nets_new $added"
puts $report "nets_rerouted $touched"

# detailed route, antennas and fill
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
if {[repair_antennas]} {
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
}
set violations [check_antennas]
puts $report "antenna_nets $violations"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
close $report

write_db $::env(RESULTS_DIR)/6_1_fill.odb
