source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_4_repair.odb 6_0_release.sdc
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) a]
source [file join [file dirname [info script]] .. global_route.tcl]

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

proc net_keys {} {
  set keys {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set keys [$net getName] [net_key $net]
    }
  }
  return $keys
}

# Nets whose pins changed since the given keys lose their wires and are routed again; all
# others keep theirs. Antennas are repaired on the new wires.
proc route_changed {keys} {
  global_route -start_incremental
  set touched 0
  set added 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $keys $name]} {
      incr added
      continue
    }
    if {[net_key $net] ne [dict get $keys $name]} {
      incr touched
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  set layers [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
  detailed_route {*}$layers -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
  if {[repair_antennas]} {
    detailed_route {*}$layers -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
  }
  return [list $added $touched]
}

# the release's nets, as the edits found them
set released_nets {}
set list [open $::env(RESULTS_DIR)/eco_release_nets.txt]
foreach line [split [read $list] \n] {
  if {$line ne ""} {
    lassign [split $line \t] name key
    dict set released_nets $name $key
  }
}
close $list

lassign [route_changed $released_nets] added touched
puts $report "nets_new $added"
puts $report "nets_rerouted $touched"
write_db $::env(RESULTS_DIR)/eco_5_route.odb

# timing of the routed wires, as the release's repair timed it; slacks come in seconds
set ::clock_tree_built 1
read_sdc $::env(PUM_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty HOLD_DELAY_CELLS]} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts $report [format "routed_setup_slack_ns %.4f" [expr {$setup * 1e9}]]
puts $report [format "routed_hold_slack_ns %.4f" [expr {$hold * 1e9}]]

# One round of repair on the routed database, if the routed wires left a miss: buffers
# only, with every released cell kept in size and place, then the changed nets are routed
# again.
if {$hold < 0 || $setup < 0} {
  set kept {}
  set states {}
  set list [open $::env(RESULTS_DIR)/eco_release_cells.txt]
  foreach line [split [read $list] \n] {
    lassign [split $line \t] name master x y state
    set inst [$block findInst $name]
    if {$line ne "" && $inst ne "NULL" && [$inst isPlaced]} {
      lappend kept $name
      dict set states $name $state
      $inst setPlacementStatus LOCKED
    }
  }
  close $list
  set_dont_touch $kept
  set keys [net_keys]
  if {$hold < 0} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_last_gasp -skip_cell_moves
  }
  if {$setup < 0} {
    repair_timing -setup -setup_margin 0 -sequence "buffer" -skip_last_gasp -skip_pin_swap \
      -skip_gate_cloning -skip_buffer_removal
  }
  detailed_placement
  dict for {name state} $states {
    [$block findInst $name] setPlacementStatus $state
  }
  lassign [route_changed $keys] added touched
  puts $report "repair_round_nets_new $added"
  puts $report "repair_round_nets_rerouted $touched"
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  puts $report [format "repaired_setup_slack_ns %.4f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
  puts $report [format "repaired_hold_slack_ns %.4f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
}

# fill and supplies
set violations [check_antennas]
puts $report "antenna_nets $violations"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
close $report

write_db $::env(RESULTS_DIR)/6_1_fill.odb
