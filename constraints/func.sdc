# core clock period of the level, in ns
if {![info exists ::env(PUM_CLK_PERIOD_NS)]} {
    error "PUM_CLK_PERIOD_NS is not set: each level gives its core clock period"
}

# kit figures
# The ASAP7 libraries count in ps and fF, the IHP libraries in ns and pF.
switch -- $::env(KIT) {
    asap7 {
        set core_period [expr {round(1000 * $::env(PUM_CLK_PERIOD_NS))}]
        set apb_period 5000
        set setup_uncertainty 30
        set hold_uncertainty 8
        set tower_input_delay 400
        set tower_output_delay 500
        set driver BUFx2_ASAP7_75t_R
        set driver_pin Y
        set port_load 4
    }
    sg13g2 {
        set core_period [expr {double($::env(PUM_CLK_PERIOD_NS))}]
        set apb_period 20.0
        set setup_uncertainty 0.18
        set hold_uncertainty 0.05
        set tower_input_delay 2.4
        set tower_output_delay 3.0
        set driver sg13g2_buf_2
        set driver_pin X
        set port_load 0.020
    }
    default {
        error "KIT is $::env(KIT), not asap7 or sg13g2"
    }
}

# core clock
create_clock -name clk -period $core_period [get_ports clk]

# register interface clock
create_clock -name pclk -period $apb_period [get_ports pclk]

# margins
set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional setting of the test inputs
# Hold scan shift and the reset synchronizer bypass off, so that this mode times only
# functional paths. shift.sdc times the other setting.
set_case_analysis 0 [get_ports {scan_en test_mode}]

# drive and load at every port
set_driving_cell -lib_cell $driver -pin $driver_pin [all_inputs]
set_load $port_load [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# tower stream
set tower_inputs [get_ports tower_in_*]
set_input_delay {*}$core_outside -max $tower_input_delay $tower_inputs
set_input_delay {*}$core_outside -min 0 $tower_inputs

set tower_outputs [get_ports tower_out_*]
set_output_delay {*}$core_outside -max $tower_output_delay $tower_outputs
set_output_delay {*}$core_outside -min 0 $tower_outputs

# register interface
set apb_inputs [get_ports -filter "direction == input" apb_*]
set_input_delay {*}$apb_outside -max [expr {0.45 * $apb_period}] $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs

set apb_outputs [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$apb_outside -max [expr {0.45 * $apb_period}] $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan chains
# Chains 0 to 7 run on clk and chain 8 on pclk. Their ports keep the share that the
# register interface has, so that the chain ends are timed once stitched.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -max [expr {0.45 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs

set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -max [expr {0.45 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

set_input_delay {*}$apb_outside -max [expr {0.45 * $apb_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside -max [expr {0.45 * $apb_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[8]}]

# resets
# Both resets change at any time and each enters its own domain through a two-flop
# synchronizer. The zero input delays only start their paths, which the bounds below
# limit in place of the clocks.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
# rst_n only feeds its synchronizer here, so its wire needs a bound, one core period
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# an input that changes at any time has no hold relation to clk
set_false_path -hold -from [get_ports rst_n]
# presetn only feeds its synchronizer here, so its wire needs a bound, one pclk period
set_max_delay -ignore_clock_latency $apb_period -from [get_ports presetn]
# an input that changes at any time has no hold relation to pclk
set_false_path -hold -from [get_ports presetn]

# clock domain crossings
# The bridge holds address, write data and direction stable, and the register file
# holds read data, error and ready, while a request or acknowledge level passes a
# two-flop synchronizer. The clocks stay timed against each other on every other path.
proc unit_registers {unit} {
    set found {}
    foreach register [all_registers -cells] {
        if {[string match "$unit\[./\]*" [get_full_name $register]]} {
            lappend found $register
        }
    }
    return $found
}

set bridge_registers [unit_registers u_apb_bridge]
set regs_registers [unit_registers u_regs]
# held words and the request level settle within one core period, clock tree aside,
# well ahead of the synchronized request that lets the register file read them
set_max_delay -ignore_clock_latency $core_period -from $bridge_registers -to $regs_registers
# the capturing clock is asynchronous, so there is no hold relation
set_false_path -hold -from $bridge_registers -to $regs_registers
# read data, error, acknowledge and ready settle within one core period, clock tree
# aside, well ahead of the synchronized acknowledge that lets the bridge read them
set_max_delay -ignore_clock_latency $core_period -from $regs_registers -to $bridge_registers
# the capturing clock is asynchronous, so there is no hold relation
set_false_path -hold -from $regs_registers -to $bridge_registers
