set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan twins by master name, PLAIN:SCAN prefixes
set twins {}
foreach pair $::env(SCAN_FLOP_MAP) {
  lappend twins {*}[split $pair :]
}

# The reset synchronizer flops stay plain, since test_mode takes the reset pins past them.
# The data synchronizers are scanned, and scan_stitch.tcl keeps each pair together.
proc kept {name} {
  foreach pattern $::env(SCAN_KEEP) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set twin ""
  foreach {plain scan} $twins {
    if {[string first $plain $master] == 0} {
      set twin $scan[string range $master [string length $plain] end]
    }
  }
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  if {[kept $name]} {
    incr kept
    continue
  }
  set twin_master [$db findMaster $twin]
  if {$twin_master eq "NULL"} {
    error "scan twin $twin of $master is not in the libraries"
  }

  # a new instance under the old name takes over every connection
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set scan_inst [odb::dbInst_create $block $twin_master "${name}__scan"]
  foreach {term net} $connections {
    [$scan_inst findITerm $term] connect $net
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name

  # Each flop shifts its own output back in until the chains are stitched by placement.
  [$scan_inst findITerm $::env(SCAN_ENABLE_PIN)] connect $scan_enable
  set output [lindex [$scan_inst getITerms] 0]
  foreach iterm [$scan_inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
      break
    }
  }
  [$scan_inst findITerm $::env(SCAN_DATA_PIN)] connect [$output getNet]
  incr swapped
}
puts "scan swap: $swapped flops now scan flops, $kept synchronizer flops kept"

# every register is a scan flop or a kept synchronizer flop
set plain {}
foreach register [all_registers -cells -edge_triggered] {
  set inst [$block findInst [get_full_name $register]]
  if {[$inst findITerm $::env(SCAN_ENABLE_PIN)] eq "NULL" && ![kept [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain] > 0} {
  error "[llength $plain] registers have no scan twin, such as [lrange $plain 0 4]"
}

# A new instance is in none of the exceptions that named the old one, so the project's
# constraints are read again, now over the scan flops.
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
