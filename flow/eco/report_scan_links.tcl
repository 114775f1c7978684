source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# one corner and one mode, with the layout's parasitics from its final report
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# The scan links that the mask flops take: into each mask flop, and out of the last one. A
# link's source is the flop behind any buffers and inverters of repair.
set block [ord::get_db_block]
set scan_pin $::env(SCAN_DATA_PIN)
proc source_flop {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "-"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || ![regexp -nocase {buf|inv} [$master getName]]} {
      return [$inst getName]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      return [$inst getName]
    }
    set net [lindex $inputs 0]
  }
  error "report_scan_links: no source within 20 cells of [$net getName]"
}
set ends {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm $scan_pin]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  set source [source_flop [$pin getNet]]
  if {[string match u_regs.phi_mask* [$inst getName]] || [string match u_regs.phi_mask* $source]} {
    lappend ends [list [$inst getName] $source]
  }
}
if {[llength $ends] == 0} {
  error "report_scan_links: no scan link of a mask flop"
}
set out [open $::env(REPORT_FILE) w]
puts $out "from\tto\tsetup_slack\thold_slack"
foreach pair $ends {
  lassign $pair to from
  set pin [get_pins [get_full_name [get_cells $to]]/$scan_pin]
  set row [list $from $to]
  foreach delay {max min} {
    set paths [find_timing_paths -to $pin -path_delay $delay]
    lappend row [expr {[llength $paths] ? [format %.4f [get_property [lindex $paths 0] slack]] : "untimed"}]
  }
  puts $out [join $row \t]
}
close $out
