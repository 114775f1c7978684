rtl/pum_pkg.sv
rtl/pum_compare_exchange.sv
rtl/pum_clock_gate.sv
rtl/pum_tie_pair.sv
rtl/pum_sync.sv
rtl/pum_reset_sync.sv
rtl/pum_framer.sv
rtl/pum_sort_network.sv
rtl/pum_median.sv
rtl/pum_eta_smoother.sv
rtl/pum_area_multiply.sv
rtl/pum_delay_line.sv
rtl/pum_subtract.sv
rtl/pum_regs.sv
rtl/pum_apb_bridge.sv
rtl/almere_pum.sv
