name,figure,value
pum_asap7,bench_cycles_per_ring,1
pum_asap7,bench_latency_cycles,14
pum_asap7,bench_sustained_from_ns,2870.5
pum_asap7,bench_sustained_to_ns,5002.5
pum_asap7,cell_area_um2,3889.78
pum_asap7,core_area_um2,9553.11
pum_asap7,die_area_um2,9765.39
pum_asap7,excepted_endpoints,1436
pum_asap7,exceptions,18
pum_asap7,hold_slack_ns,0.006354
pum_asap7,max_delays_ns,16
pum_asap7,period_ns,1
pum_asap7,power_mw,12.3383
pum_asap7,setup_slack_ns,0.075688
pum_asap7,synth_cells,21864
pum_asap7,timed_endpoints,26722
pum_asap7,wire_length_um,116582
pum_sg13g2,bench_cycles_per_ring,1
pum_sg13g2,bench_latency_cycles,14
pum_sg13g2,bench_sustained_from_ns,13569.1
pum_sg13g2,bench_sustained_to_ns,26177.3
pum_sg13g2,cell_area_um2,619327
pum_sg13g2,core_area_um2,1.44476e+06
pum_sg13g2,die_area_um2,1.46313e+06
pum_sg13g2,excepted_endpoints,1436
pum_sg13g2,exceptions,18
pum_sg13g2,hold_slack_ns,0.034166
pum_sg13g2,max_delays_ns,66
pum_sg13g2,period_ns,6
pum_sg13g2,power_mw,75.0187
pum_sg13g2,setup_slack_ns,0.642721
pum_sg13g2,synth_cells,23006
pum_sg13g2,timed_endpoints,26722
pum_sg13g2,wire_length_um,1.52958e+06
