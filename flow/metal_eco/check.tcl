read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef [split [string trim $::env(ADDITIONAL_LEFS)]] {
  read_lef $lef
}
read_def $::env(METAL_ECO_LAYOUT)

# rule check of the whole layout, which routes nothing
detailed_route -check_only -output_drc $::env(METAL_ECO_DRC) -verbose 1
sta::redirect_string_begin
set faults [check_wiring -verbose]
set wiring [sta::redirect_string_end]
puts $wiring
set antennas [check_antennas -report_file $::env(METAL_ECO_DRC).antenna -verbose]

# result: the counts, then each net that a violation or a wiring fault names
set nets {}
set violations 0
set report [open $::env(METAL_ECO_DRC)]
foreach line [split [read $report] \n] {
  if {[string match "violation type:*" $line]} {
    incr violations
  }
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    dict set nets $name 1
  }
}
close $report
foreach line [split $wiring \n] {
  if {[regexp {^(\w+) (\S+) \S+ \(} $line match kind name]} {
    dict set nets $name 1
  }
}
set result [open $::env(METAL_ECO_RESULT) w]
if {$violations == 0 && $faults == 0 && $antennas == 0} {
  puts $result "clean"
} else {
  puts $result "violations $violations wiring_faults $faults antenna_violations $antennas"
}
foreach name [dict keys $nets] {
  puts $result "net $name"
}
close $result
