source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_STAGE).odb $::env(CHECK_STAGE).sdc
set block [ord::get_db_block]
set failures {}

# The project's constraints are read again on the placed netlist, so that a name that
# the scan swap or the repairs lost shows as a lookup that matches nothing.
read_sdc $::env(CHECK_SDC)

# unconstrained endpoints
# A spare flop takes D from its group's tie-low, so that endpoint has no arrival to time.
# Every register D driven by a tie cell is named in the log, and passes where the report
# lists it. Every other unconstrained endpoint fails. The report also catches the tool's
# tagged messages from the timing update, which are not findings of the check.
proc tie_cell {master} {
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      return 0
    }
    incr outputs [expr {[$mterm getIoType] eq "OUTPUT"}]
  }
  return [expr {$outputs > 0}]
}
set tie_driven {}
foreach inst [$block getInsts] {
  set data [$inst findITerm D]
  if {![[$inst getMaster] isSequential] || $data eq "NULL" || [$data getNet] eq "NULL"} {
    continue
  }
  set driver [[$data getNet] getFirstOutput]
  if {$driver ne "NULL" && [tie_cell [[$driver getInst] getMaster]]} {
    dict set tie_driven [string map {\\ {}} [$inst getName]]/D [string map {\\ {}} [[$driver getInst] getName]]
  }
}

set report $::env(REPORTS_DIR)/$::env(CHECK_STAGE)_unconstrained.rpt
check_setup -verbose -unconstrained_endpoints > $report
set channel [open $report]
set findings [lsearch -all -inline -not -regexp [split [read $channel] \n] {^\[|^\s*$}]
close $channel
set listed {}
set others {}
foreach line $findings {
  if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?\.$} $line]} {
    continue
  } elseif {[regexp {^\s+(\S+)$} $line -> pin] && [dict exists $tie_driven $pin]} {
    lappend listed $pin
  } elseif {[regexp {^\s+(\S+)$} $line -> pin]} {
    lappend others $pin
  } else {
    lappend others "unread line '$line'"
  }
}
dict for {pin tie} $tie_driven {
  puts "tie-driven endpoint: $pin from $tie, [expr {$pin in $listed ? "listed" : "not listed"}] as unconstrained"
}
puts "tie-driven endpoints: [dict size $tie_driven], [llength $listed] of them listed as unconstrained"
if {[llength $others] > 0} {
  lappend failures "[llength $others] unconstrained endpoints not driven by a tie cell, such as [join [lrange $others 0 4] {, }], see $report"
}

# every supply pin on its supply net
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins] > 0} {
  lappend failures "[llength $open_pins] supply pins off their net, such as [lrange $open_pins 0 4]"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
      lappend failures "grid of [$net getName]: $message"
    }
  }
}

# macros: the block has none, and any found must be placed, inside the die and apart
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    if {![$inst isFixed] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
        || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend failures "macro [$inst getName] is not fixed inside the die"
    }
  }
}
if {[llength $macros] > 0} {
  lappend failures "[llength $macros] macros in a block planned without any"
}

# placed netlist for the equivalence check, without the cells that have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(RESULTS_DIR)/$::env(CHECK_STAGE).v

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "ci check failed: $failure"
  }
  exit 1
}
set channel [open $::env(CHECK_RESULT) w]
puts $channel "passed: constraints, [dict size $tie_driven] tie-driven endpoints, supply pins, macros"
close $channel
