lassign $argv kit out phi_bins
set root [file dirname [file dirname [file normalize [info script]]]]
set platforms $::env(FLOW_HOME)/platforms
file mkdir $out
set_thread_count 4

# slow corner libraries and cells barred from mapping
# Scan flops replace plain ones after the floorplan, so only flops with a scan twin
# are mapped. ASAP7's DFFHQx4 has none, and neither have its latches, negative-edge and
# set-reset flops. SLVT is left to timing repair, which keeps its share in bounds.
switch -- $kit {
    asap7 {
        set platform $platforms/asap7
        foreach vt {L R} {
            foreach group {SEQ INVBUF SIMPLE AO OA} {
                read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_2*.lib*]
            }
        }
        read_lef $platform/lef/asap7_tech_1x_201209.lef
        read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
        read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
        set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
    }
    sg13g2 {
        set platform $platforms/ihp-sg13g2
        read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
        read_lef $platform/lef/sg13g2_tech.lef
        read_lef $platform/lef/sg13g2_stdcell.lef
        set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl*}
    }
    default {
        error "kit $kit is not asap7 or sg13g2"
    }
}
flow_source $platform/setRC.tcl

# sources
set sources {}
set list [open $root/rtl/files.f]
foreach line [split [read $list] \n] {
    set line [string trim [regsub {//.*|#.*} $line {}]]
    if {$line ne ""} {
        lappend sources [file join $root $line]
    }
}
close $list

# sizing trial
# PHI_BINS is a constant of the package, so a trial of another size reads an edited copy.
if {$phi_bins ne ""} {
    set package [lsearch -inline $sources */pum_pkg.sv]
    set file [open $package]
    set text [read $file]
    close $file
    if {![regsub {(PHI_BINS\s*=\s*)\d+} $text "\\1$phi_bins" text]} {
        error "no PHI_BINS in $package"
    }
    set copy $out/pum_pkg.sv
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
    set sources [lreplace $sources [lsearch $sources $package] [lsearch $sources $package] $copy]
}
# The level's defines, among them the build field of REVISION, come from its design
# description, which the bench and sign-off read as well.
if {![info exists ::env(PUM_DEFINES)] || [llength $::env(PUM_DEFINES)] == 0} {
    error "PUM_DEFINES is not set: each level's design description gives its defines"
}
set define_options {}
foreach define $::env(PUM_DEFINES) {
    lappend define_options -define $define
}
read_rtl -top almere_pum -parameter KIT=\"$kit\" {*}$define_options $sources

# unit names on every cell
set_keep_hierarchy -all -across

# registers as written
# Registers keep their names, polarity and number, so that equivalence checks pair
# them one to one and the scan chains hold every register of the text.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# constraints
# An SDC line that fails is only a warning here, so the core period that the constraints take
# from the level is checked after them.
if {![info exists ::env(PUM_CLK_PERIOD_NS)]} {
    error "PUM_CLK_PERIOD_NS is not set: each level gives its core clock period"
}
set ::env(KIT) $kit
read_sdc -read_dir /opt/signoff $root/constraints/func.sdc
set time_unit [expr {$kit eq "asap7" ? 1000.0 : 1.0}]
set period [get_property [get_clocks clk] period]
if {abs($period - $time_unit * $::env(PUM_CLK_PERIOD_NS)) > 1e-6 * $period} {
    error "clk has a period of $period, not $::env(PUM_CLK_PERIOD_NS) ns"
}

# revision ties
# Both ties of each REVISION bit stay, the unused one too, for a change of metal alone.
set revision_ties {}
foreach cell [get_cells -hierarchical *u_tie_*] {
    if {[string match {u_regs/revision_bit\[*\].u_tie_pair/*.u_tie_*} [get_full_name $cell]]} {
        lappend revision_ties $cell
    }
}
if {[llength $revision_ties] != 64} {
    error "[llength $revision_ties] revision ties found, not 64"
}
set_dont_touch $revision_ties

# synthesis
synthesize -stages $out/stages
write_netlist -flat -paths $out/almere_pum.v
file mkdir $out/reference
write_reference -findings $out/reference.findings $out/reference/almere_pum.v

# reports
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt

# counts
set cells [get_cells *]
set registers [llength [all_registers -cells]]
set buffers 0
set gates 0
set area 0.0
set vt_counts [dict create]
foreach cell $cells {
    set master [get_property $cell ref_name]
    set area [expr {$area + [get_property $cell area]}]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        incr buffers
    }
    if {[string match ICG* $master] || [string match sg13g2_*lgcp* $master]} {
        incr gates
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
        dict incr vt_counts $vt
    }
}
set summary [open $out/counts.txt w]
puts $summary "cells [llength $cells]"
puts $summary "registers $registers"
puts $summary "clock_gates $gates"
puts $summary "buffers_inverters $buffers"
puts $summary [format "area_um2 %.1f" $area]
dict for {vt count} $vt_counts {
    puts $summary [format "vt_%s %d %.1f%%" $vt $count [expr {100.0 * $count / [llength $cells]}]]
}
close $summary

# worst setup slack of each register group, by ideal clocks and wires by fan-out
set worst [dict create]
foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack > 1e20} continue
    regsub {\$.*$} [get_full_name [$pin instance]] {} group
    regsub {(\[[0-9]+\])+$} $group {} group
    if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
        dict set worst $group [list $slack $pin]
    }
}
set ranked [lsort -real -index 1 [lmap {group entry} $worst { list $group [lindex $entry 0] [lindex $entry 1] }]]
set table [open $out/group_slack.txt w]
foreach row $ranked {
    puts $table [format "%10.3f  %s" [lindex $row 1] [lindex $row 0]]
}
close $table
file delete -force $out/group_paths.txt
foreach row [lrange $ranked 0 9] {
    report_checks -to [lindex $row 2] >> $out/group_paths.txt
}
