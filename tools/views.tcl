# laypnr's own check of the notch check's wiring: nets left open or broken by metal alone
proc open_nets {} {
  return [check_wiring]
}

# laypnr's write_timing_model applies the derates of the constraints to the checks of a
# model but leaves its delay arcs nominal: the clock-to-output arcs, whose early times stand
# in the groups with an sdf_cond, and the clock tree paths. Those tables are scaled here by
# the late or early derate, which the constraints must give alike for cells and wires.
# A guard band, in the library's unit of time, is then added to every setup and hold
# constraint and to every late delay arc, and taken from every early one.
proc write_derated_model {library cell file sdc {guard 0.0}} {
  set derates {early 1.0 late 1.0}
  set given {}
  set channel [open $sdc]
  foreach line [split [read $channel] \n] {
    if {![regexp {^\s*set_timing_derate\s} $line]} continue
    if {![regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell_delay|net_delay)\s*$} $line \
          -> side value kind]} {
      error "views: $sdc: a derate that the model can't take: [string trim $line]"
    }
    dict set given $side $kind $value
  }
  close $channel
  dict for {side kinds} $given {
    if {[dict size $kinds] != 2 || [dict get $kinds cell_delay] != [dict get $kinds net_delay]} {
      error "views: $sdc: the $side derate differs between cells and wires"
    }
    dict set derates $side [dict get $kinds cell_delay]
  }

  # the model as written, then scaled into its place
  set written [file join [file dirname $file] work [file tail $file]]
  write_timing_model -library_name $library -cell_name $cell $written
  set channel [open $written]
  set lines [split [read -nonewline $channel] \n]
  close $channel
  set out [list [lindex $lines 0] \
    "/* delay arcs scaled by the derates of [file tail $sdc]: late [dict get $derates late], early [dict get $derates early]; guard band $guard on checks and delays */"]
  set group {}
  set depth 0
  foreach line [lrange $lines 1 end] {
    if {$depth == 0 && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      set group [list $line]
      set depth 1
      continue
    }
    if {$depth == 0} {
      lappend out $line
      continue
    }
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth > 0} continue

    # a timing group without a timing_type is combinational
    set text [join $group \n]
    set type combinational
    regexp {timing_type\s*:\s*"?(\w+)} $text -> type
    set factor 1.0
    set offset 0.0
    if {$type in {rising_edge falling_edge combinational}} {
      set side [expr {[regexp {sdf_cond\s*:} $text] ? "early" : "late"}]
      set factor [dict get $derates $side]
      set offset [expr {$side eq "early" ? -$guard : $guard}]
    } elseif {[regexp {^(setup|hold)_(rising|falling)$} $type]} {
      set offset $guard
    } elseif {$type eq "max_clock_tree_path"} {
      set factor [dict get $derates late]
    } elseif {$type eq "min_clock_tree_path"} {
      set factor [dict get $derates early]
    }
    set table ""
    set in_values 0
    foreach member $group {
      if {[regexp {^\s*(\w+)\s*\([^)]*\)\s*\{} $member -> name]} {
        set table $name
      }
      if {[regexp {values\s*\(} $member]} {
        set in_values 1
      }
      if {$in_values && $table in {cell_rise cell_fall rise_constraint fall_constraint}
          && ($factor != 1.0 || $offset != 0.0)} {
        set scaled {}
        set rest $member
        while {[regexp -indices -- {-?[0-9]+\.?[0-9]*(?:[eE][-+]?[0-9]+)?} $rest span]} {
          lassign $span first last
          append scaled [string range $rest 0 [expr {$first - 1}]]
          append scaled [format %.4f [expr {[string range $rest $first $last] * $factor + $offset}]]
          set rest [string range $rest [expr {$last + 1}] end]
        }
        set member $scaled$rest
      }
      if {$in_values && [regexp {\)\s*;} $member]} {
        set in_values 0
      }
      lappend out $member
    }
    set group {}
  }
  set channel [open $file w]
  puts $channel [join $out \n]
  close $channel
}
