source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# one corner, with the layout's parasitics from its final report
set ::clock_tree_built 1
read_sdc $::env(PUM_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# the worst setup path into the given registers, split into launch clock, data and capture
# clock, with each data-path net's fanout
set ends [get_pins -of_objects [get_cells $::env(ECO_PATH_TO)] -filter "direction == input && name == D"]
if {[llength $ends] == 0} {
  error "report_path: no D pin of $::env(ECO_PATH_TO)"
}
set path [lindex [find_timing_paths -to $ends -path_delay max -group_path_count 1] 0]
set out [open $::env(REPORT_FILE) w]
set start [get_property $path startpoint]
set end [get_property $path endpoint]
set launch [get_property [get_pins [get_full_name [get_cells -of_objects $start]]/CLK] arrival_max_rise]
set capture [get_property [get_pins [get_full_name [get_cells -of_objects $end]]/CLK] arrival_min_rise]
puts $out [format "path %s -> %s" [get_full_name $start] [get_full_name $end]]
puts $out [format "slack %.4f launch_clock %.4f capture_clock %.4f data_arrival %.4f" \
  [get_property $path slack] $launch $capture [get_property $path arrival]]
set previous ""
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  set arrival [get_property $point arrival]
  set net [get_nets -quiet -of_objects $pin]
  set fanout [expr {$net eq "" ? 0 : [llength [get_pins -of_objects $net -filter "direction == input"]]}]
  puts $out [format "%-60s %8.4f %8s fanout %d" [get_full_name $pin] $arrival \
    [expr {$previous eq "" ? "" : [format %.4f [expr {$arrival - $previous}]]}] $fanout]
  set previous $arrival
}
close $out
