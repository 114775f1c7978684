foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(VIEWS_LAYOUT_DEF)
set design [[ord::get_db_block] getName]
set summary [file join $::env(VIEWS_DIR) work parasitics.txt]

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  set channel [open $summary w]
  puts $channel "parasitics: the layout has no signal wires, so each corner estimates its own"
  close $channel
  return
}

# vias
foreach {name ohms} $::env(VIEWS_VIA_OHMS) {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    error "parasitics: no cut layer $name"
  }
  $layer setResistance $ohms
}

# one extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RULES)
set extracted [file join $::env(VIEWS_DIR) work ${design}_extracted.spef]
write_spef $extracted

# Each corner's file is the extracted one with its capacitance unit scaled, as sign-off
# writes its own. The date line is left empty, so that the same layout always gives the
# same file.
set lines {}
foreach {corner scale} $::env(VIEWS_SCALES) {
  set spef [file join $::env(VIEWS_DIR) ${design}_$corner.spef]
  set in [open $extracted]
  set out [open $spef w]
  set dated 0
  set scaled 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*DATE\s} $line]} {
      set line {*DATE ""}
      set dated 1
    }
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $scale}] $unit"
      set scaled 1
    }
    puts $out $line
    if {$scaled} {
      break
    }
  }
  fcopy $in $out
  close $in
  close $out
  if {!$dated || !$scaled} {
    error "parasitics: the header of $extracted lacks its DATE or C_UNIT line"
  }
  lappend lines "parasitics: $corner, capacitance times $scale, [file tail $spef]"
}
set channel [open $summary w]
puts $channel [join $lines \n]
close $channel
