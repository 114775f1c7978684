source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# one corner, extracted, as the clock report times it
set ::clock_tree_built 1
read_sdc $::env(PUM_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)

proc pin_time {pin property} {
  set value [get_property $pin $property]
  return [expr {$value eq "" ? 0.0 : $value}]
}

# load and released flops' clock arrival of each leaf that takes mask flops
set out [open $::env(REPORT_FILE) w]
set list [open $::env(ECO_LEAVES)]
set leaves [split [string trim [read $list]] \n]
close $list
puts $out "leaf\tsinks\tmask_flops\tsink_pin_cap\tdriver_slew\tarrival_min\tarrival_mean\tarrival_max"
foreach leaf $leaves {
  set net [get_nets $leaf]
  set sinks 0
  set masks 0
  set capacitance 0.0
  set arrivals {}
  set driver_slew 0.0
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      set driver_slew [expr {max([pin_time $pin slew_max_rise], [pin_time $pin slew_max_fall])}]
      continue
    }
    incr sinks
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set lib_pin [lindex [get_lib_pins -quiet */$master/[get_property $pin lib_pin_name]] 0]
    set capacitance [expr {$capacitance + [get_property $lib_pin capacitance]}]
    if {[string match u_regs.phi_mask* [get_full_name [get_cells -of_objects $pin]]]} {
      incr masks
    } else {
      lappend arrivals [pin_time $pin arrival_max_rise]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $out [format "%s\t%d\t%d\t%.2f\t%.4f\t%.4f\t%.4f\t%.4f" $leaf $sinks $masks $capacitance $driver_slew \
    [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals]]
}
close $out
