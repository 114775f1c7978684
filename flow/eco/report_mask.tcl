source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# one corner, with the layout's parasitics from its final report
set ::clock_tree_built 1
read_sdc $::env(PUM_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# Every driver whose net has a routed wire must have that wire's parasitics, or the clock
# and data arrive too early. A few nets join their pins without any wire.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
  error "[file tail [info script]]: parasitics incomplete: $annotation"
}
foreach line [split $annotation \n] {
  if {[regexp {^ (\S+)/(\S+)$} $line -> name pin]} {
    set net [[[ord::get_db_block] findInst $name] findITerm $pin]
    if {[$net getNet] eq "NULL" || [[$net getNet] getWire] ne "NULL"} {
      error "[file tail [info script]]: no parasitics on the routed net of $name/$pin"
    }
  } elseif {![regexp {^Found \d+ (partially )?unannotated drivers\.$} $line] && [string trim $line] ne ""} {
    error "[file tail [info script]]: unparsed line of the annotation report: $line"
  }
}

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
