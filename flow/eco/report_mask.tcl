source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# one corner, extracted, as the clock report times it
set ::clock_tree_built 1
read_sdc $::env(PUM_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)

# the mask paths into the input registers and to any end, and every path into the input
# registers; the release has no mask flop
set out [open $::env(REPORT_FILE) w]
set masks [get_cells -quiet u_regs.phi_mask*]
set inputs [get_pins -of_objects [get_cells u_framer.half*towers_q*] -filter "direction == input && name == D"]
proc worst {label args} {
  foreach {kind delay} {setup max hold min} {
    foreach path [find_timing_paths {*}$args -path_delay $delay -group_path_count 1] {
      puts $::out [format "%s_%s_slack %.4f %s -> %s" $label $kind [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
if {[llength $masks] > 0} {
  worst mask_to_input_register -from $masks -to $inputs
  worst mask_any -from $masks
}
worst into_input_register -to $inputs
close $out
