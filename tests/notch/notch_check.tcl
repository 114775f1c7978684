set start [clock milliseconds]
set folder $::env(NOTCH_DIR)

proc count_lines {file pattern} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all -line $pattern [read $channel]]
  close $channel
  return $count
}

# The kit's technology LEF serves unless it lacks a layer of type OVERLAP, which the abstract
# draws its outline on and can't define itself. The check then reads a copy of its own with
# the layer added ahead of the first one, as the chip's technology LEF must have it.
set tech_lef $::env(TECH_LEF)
set channel [open $tech_lef]
set tech_text [read $channel]
close $channel
if {![regexp -line {^[^#]*\mTYPE\s+OVERLAP\s*;} $tech_text]} {
  if {![regexp -line -indices {^LAYER\s+\S+\s*$} $tech_text first_layer]} {
    error "notch check: $tech_lef has no LAYER"
  }
  set at [lindex $first_layer 0]
  set tech_lef [file join $folder [file rootname [file tail $tech_lef]]_overlap.lef]
  set channel [open $tech_lef w]
  puts -nonewline $channel "[string range $tech_text 0 [expr {$at - 1}]]LAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP\n\n[string range $tech_text $at end]"
  close $channel
}
foreach lef [list $tech_lef $::env(SC_LEF) $::env(NOTCH_BLOCK_LEF) [file join $folder receiver.lef]] {
  read_lef $lef
}
read_def [file join $folder notch_top.def]
set faults {}

# the receiver stays out of the L
if {[catch {check_placement -verbose -report_file_name [file join $folder placement.rpt]} message]} {
  lappend faults "placement: $message, see [file join $folder placement.rpt]"
}

# tower inputs routed from the notch
# Where an inner edge of the L falls on a gcell boundary (IHP at the origin), the global router
# sees no room in the pin's gcell. Its overflow is only counted, and the detailed route decides.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set congestion [file join $folder congestion.rpt]
global_route -allow_congestion -congestion_report_file $congestion
set overflow [count_lines $congestion {^\s*violation type:}]

set drc [file join $folder drc.rpt]
detailed_route -output_drc $drc
set violations [count_lines $drc {^\s*violation type:}]
if {$violations > 0} {
  lappend faults "detailed route: $violations violations in $drc"
}

# open nets, by the place-and-route tool's own check
source $::env(VIEWS_TOOL_TCL)
set opens [open_nets]
if {$opens > 0} {
  lappend faults "detailed route: $opens open or broken nets"
}

# every net has wire
set unrouted 0
set nets 0
foreach net [[ord::get_db_block] getNets] {
  incr nets
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  lappend faults "$unrouted of $nets nets have no wire"
}
write_def [file join $folder notch_top_routed.def]

set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
set verdict "notch check: $nets nets, $unrouted without wire, global overflow on $overflow gcell edges,\
 $violations violations, $opens opens, [llength $faults] faults, $seconds s"
puts $verdict
if {[llength $faults] > 0} {
  puts [join $faults \n]
  error "notch check failed"
}
set result [open [file join $folder result.txt] w]
puts $result $verdict
close $result
