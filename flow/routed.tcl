# A layout with signal wires is extracted. A database read back from a DEF, such as that of
# a metal-only change, holds its wires but no global routes.
set ::routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set ::routed 1
    break
  }
}

# Extracted parasitics reach the timer once they are written and read back as a SPEF.
proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules
  set spef [file join $::env(REPORTS_DIR) [file rootname [file tail $::env(REPORT_FILE)]].spef]
  write_spef $spef
  read_spef $spef
}
