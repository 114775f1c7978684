source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_DB)

# One corner a session. The routed layout takes the parasitics of its final report; a placed
# one is estimated from placement, the released wires included, so that old and new leaves
# are timed alike.
set ::clock_tree_built 1
read_sdc $::env(PUM_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {$::env(ECO_PARASITICS) eq "extract"} {
  read_spef [expr {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne "" ? $::env(ECO_SPEF) : "$::env(RESULTS_DIR)/6_final.spef"}]
} else {
  estimate_parasitics -placement
}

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
set block [ord::get_db_block]

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq ""} {
    error "report_leaves: no clock arrival at [get_full_name $pin]"
  }
  return $value
}
proc leaf_row {name kind} {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    return [format "%s\t%s\tabsent" $name $kind]
  }
  set arrivals {}
  set masks 0
  set sinks 0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    incr sinks
    if {[string match u_regs.phi_mask* [get_full_name [get_cells -of_objects $pin]]]} {
      incr masks
    }
    if {[get_property [get_cells -of_objects $pin] is_sequential]} {
      lappend arrivals [arrival $pin]
    }
  }
  if {[llength $arrivals] == 0} {
    error "report_leaves: no register on leaf $name"
  }
  return [format "%s\t%s\t%d\t%d\t%.4f\t%.4f" $name $kind $sinks $masks \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# spread of the register file's leaves: every released register-file flop on a leaf of
# the tree
set spread {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {![string match u_regs.* [$inst getName]] || [string match u_regs.phi_mask* [$inst getName]]
      || ![[$inst getMaster] isSequential] || $clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set driver [[$clock getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match clkbuf_* [[$driver getInst] getName]]} {
    lappend spread [arrival [get_pins [get_full_name [get_cells [$inst getName]]]/CLK]]
  }
}
set spread_min [tcl::mathfunc::min {*}$spread]
set spread_max [tcl::mathfunc::max {*}$spread]

# the leaves that take mask flops, and every released leaf of their driving nets
set out [open $::env(REPORT_FILE) w]
puts $out "leaf\tkind\tsinks\tmask_flops\tarrival_min\tarrival_max"
puts $out [format "register_file\tspread\t%d\t0\t%.4f\t%.4f" [llength $spread] $spread_min $spread_max]
set list [open $::env(ECO_LEAVES)]
set entries [split [string trim [read $list]] \n]
close $list
set listed {}
set outside 0
foreach entry $entries {
  lassign [split $entry \t] name kind parent
  set row [leaf_row $name $kind]
  puts $out $row
  lappend listed $name
  if {$kind eq "new" && [lindex [split $row \t] 2] ne "absent"} {
    lassign [lrange [split $row \t] 4 5] low high
    if {$low < $spread_min - 1e-6 || $high > $spread_max + 1e-6} {
      incr outside
    }
  }
}
foreach entry $entries {
  set parent [lindex [split $entry \t] 2]
  set net [$block findNet $parent]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    foreach output [$iterm getInst] {
      foreach pin [$output getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL" && [lsearch -exact $listed [[$pin getNet] getName]] < 0} {
          lappend listed [[$pin getNet] getName]
          if {[string match clkbuf_* [$output getName]]} {
            puts $out [leaf_row [[$pin getNet] getName] "sibling of $parent"]
          }
        }
      }
    }
  }
}
puts $out "new_leaves_outside_spread\t$outside"
close $out
