source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(METAL_ECO_ODB)

# the project's constraints over the built tree, one corner loaded, with sign-off's own
# parasitics of the same layout
set ::clock_tree_built 1
read_sdc $::env(PUM_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(METAL_ECO_SPEF)

# worst setup and hold paths into the event counter and its clock gate, and into the
# change's flops where there are any
set counter [get_pins -quiet {u_regs.event_count*/D u_regs.u_event_count_clock_gate.*/ENA u_regs.u_event_count_clock_gate.*/GATE}]
set flops [get_pins -quiet [lmap name $::env(METAL_ECO_FLOPS) { string cat $name /D }]]
set out [open $::env(REPORT_FILE) w]
puts $out "layout [file tail [file dirname $::env(METAL_ECO_ODB)]] corner $::env(CORNERS) parasitics $::env(METAL_ECO_SPEF)"
foreach {label pins} [list counter $counter change_flops $flops] {
  if {[llength $pins] == 0} {
    puts $out "$label: no endpoints"
    continue
  }
  foreach delay {max min} {
    with_output_to_variable text {
      report_checks -path_delay $delay -to $pins -group_path_count 1 -format full_clock_expanded \
        -fields {fanout cap slew} -digits 3
    }
    with_output_to_variable ends {
      report_checks -path_delay $delay -to $pins -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
    }
    puts $out "== $label [expr {$delay eq {max} ? {setup} : {hold}}]"
    puts $out $ends
    puts $out $text
  }
}
close $out
