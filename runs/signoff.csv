name,figure,value
pum_asap7,bench_cycles_per_ring,1
pum_asap7,bench_latency_cycles,14
pum_asap7,bench_sustained_from_ns,2870.5
pum_asap7,bench_sustained_to_ns,5002.5
pum_asap7,cell_area_um2,3917.49
pum_asap7,core_area_um2,9553.11
pum_asap7,die_area_um2,9765.39
pum_asap7,excepted_endpoints,1512
pum_asap7,exceptions,18
pum_asap7,hold_slack_ns,0.004448
pum_asap7,max_delays_ns,16
pum_asap7,period_ns,1
pum_asap7,power_mw,11.6608
pum_asap7,setup_slack_ns,0.082529
pum_asap7,synth_cells,22413
pum_asap7,timed_endpoints,26946
pum_asap7,wire_length_um,122746
pum_asap7_1g1,bench_cycles_per_ring,1
pum_asap7_1g1,bench_latency_cycles,14
pum_asap7_1g1,bench_sustained_from_ns,2787.75
pum_asap7_1g1,bench_sustained_to_ns,4720.95
pum_asap7_1g1,cell_area_um2,3956.66
pum_asap7_1g1,core_area_um2,9553.11
pum_asap7_1g1,die_area_um2,9765.39
pum_asap7_1g1,excepted_endpoints,1512
pum_asap7_1g1,exceptions,18
pum_asap7_1g1,hold_slack_ns,0.002563
pum_asap7_1g1,max_delays_ns,15.9
pum_asap7_1g1,period_ns,0.9
pum_asap7_1g1,power_mw,12.7184
pum_asap7_1g1,setup_slack_ns,0.027603
pum_asap7_1g1,synth_cells,22590
pum_asap7_1g1,timed_endpoints,26946
pum_asap7_1g1,wire_length_um,122458
pum_asap7_1g1_metal_eco,bench_cycles_per_ring,1
pum_asap7_1g1_metal_eco,bench_latency_cycles,14
pum_asap7_1g1_metal_eco,bench_sustained_from_ns,2787.75
pum_asap7_1g1_metal_eco,bench_sustained_to_ns,4720.95
pum_asap7_1g1_metal_eco,cell_area_um2,3966.28
pum_asap7_1g1_metal_eco,core_area_um2,9553.11
pum_asap7_1g1_metal_eco,die_area_um2,9765.39
pum_asap7_1g1_metal_eco,excepted_endpoints,1514
pum_asap7_1g1_metal_eco,exceptions,18
pum_asap7_1g1_metal_eco,hold_slack_ns,0.008584
pum_asap7_1g1_metal_eco,max_delays_ns,15.9
pum_asap7_1g1_metal_eco,period_ns,0.9
pum_asap7_1g1_metal_eco,power_mw,12.758
pum_asap7_1g1_metal_eco,setup_slack_ns,0.108993
pum_asap7_1g1_metal_eco,synth_cells,22594
pum_asap7_1g1_metal_eco,timed_endpoints,26943
pum_asap7_1g1_metal_eco,wire_length_um,123668
pum_asap7_compact,bench_cycles_per_ring,1
pum_asap7_compact,bench_latency_cycles,14
pum_asap7_compact,bench_sustained_from_ns,2870.5
pum_asap7_compact,bench_sustained_to_ns,5002.5
pum_asap7_compact,cell_area_um2,3959.52
pum_asap7_compact,core_area_um2,8132.43
pum_asap7_compact,die_area_um2,8328.39
pum_asap7_compact,excepted_endpoints,1512
pum_asap7_compact,exceptions,18
pum_asap7_compact,hold_slack_ns,0.003889
pum_asap7_compact,max_delays_ns,16
pum_asap7_compact,period_ns,1
pum_asap7_compact,power_mw,11.5614
pum_asap7_compact,setup_slack_ns,0.087348
pum_asap7_compact,synth_cells,22428
pum_asap7_compact,timed_endpoints,26946
pum_asap7_compact,wire_length_um,118936
pum_asap7_eco,bench_cycles_per_ring,1
pum_asap7_eco,bench_latency_cycles,14
pum_asap7_eco,bench_sustained_from_ns,2870.5
pum_asap7_eco,bench_sustained_to_ns,5002.5
pum_asap7_eco,cell_area_um2,3943.39
pum_asap7_eco,core_area_um2,9553.11
pum_asap7_eco,die_area_um2,9765.39
pum_asap7_eco,excepted_endpoints,1502
pum_asap7_eco,exceptions,18
pum_asap7_eco,hold_slack_ns,0.00951
pum_asap7_eco,max_delays_ns,16
pum_asap7_eco,period_ns,1
pum_asap7_eco,power_mw,13.332
pum_asap7_eco,setup_slack_ns,0.075686
pum_asap7_eco,synth_cells,22267
pum_asap7_eco,timed_endpoints,26851
pum_asap7_eco,wire_length_um,121660
pum_asap7_metal_eco,bench_cycles_per_ring,1
pum_asap7_metal_eco,bench_latency_cycles,14
pum_asap7_metal_eco,bench_sustained_from_ns,2870.5
pum_asap7_metal_eco,bench_sustained_to_ns,5002.5
pum_asap7_metal_eco,cell_area_um2,3974.04
pum_asap7_metal_eco,core_area_um2,9553.11
pum_asap7_metal_eco,die_area_um2,9765.39
pum_asap7_metal_eco,excepted_endpoints,1514
pum_asap7_metal_eco,exceptions,18
pum_asap7_metal_eco,hold_slack_ns,0.009473
pum_asap7_metal_eco,max_delays_ns,16
pum_asap7_metal_eco,period_ns,1
pum_asap7_metal_eco,power_mw,11.7059
pum_asap7_metal_eco,setup_slack_ns,0.072649
pum_asap7_metal_eco,synth_cells,22382
pum_asap7_metal_eco,timed_endpoints,26943
pum_asap7_metal_eco,wire_length_um,122189
pum_sg13g2,bench_cycles_per_ring,1
pum_sg13g2,bench_latency_cycles,14
pum_sg13g2,bench_sustained_from_ns,13569.1
pum_sg13g2,bench_sustained_to_ns,26177.3
pum_sg13g2,cell_area_um2,612587
pum_sg13g2,core_area_um2,1.44476e+06
pum_sg13g2,die_area_um2,1.46313e+06
pum_sg13g2,excepted_endpoints,1512
pum_sg13g2,exceptions,18
pum_sg13g2,hold_slack_ns,0.017237
pum_sg13g2,max_delays_ns,66
pum_sg13g2,period_ns,6
pum_sg13g2,power_mw,63.7214
pum_sg13g2,setup_slack_ns,0.877133
pum_sg13g2,synth_cells,23337
pum_sg13g2,timed_endpoints,26946
pum_sg13g2,wire_length_um,1.61182e+06
pum_sg13g2_eco,bench_cycles_per_ring,1
pum_sg13g2_eco,bench_latency_cycles,14
pum_sg13g2_eco,bench_sustained_from_ns,13569.1
pum_sg13g2_eco,bench_sustained_to_ns,26177.3
pum_sg13g2_eco,cell_area_um2,626567
pum_sg13g2_eco,core_area_um2,1.44476e+06
pum_sg13g2_eco,die_area_um2,1.46313e+06
pum_sg13g2_eco,excepted_endpoints,1500
pum_sg13g2_eco,exceptions,18
pum_sg13g2_eco,hold_slack_ns,0.033779
pum_sg13g2_eco,max_delays_ns,66
pum_sg13g2_eco,period_ns,6
pum_sg13g2_eco,power_mw,79.3968
pum_sg13g2_eco,setup_slack_ns,0.63558
pum_sg13g2_eco,synth_cells,23465
pum_sg13g2_eco,timed_endpoints,26850
pum_sg13g2_eco,wire_length_um,1.61576e+06
pum_sg13g2_metal_eco,bench_cycles_per_ring,1
pum_sg13g2_metal_eco,bench_latency_cycles,14
pum_sg13g2_metal_eco,bench_sustained_from_ns,13569.1
pum_sg13g2_metal_eco,bench_sustained_to_ns,26177.3
pum_sg13g2_metal_eco,cell_area_um2,620200
pum_sg13g2_metal_eco,core_area_um2,1.44476e+06
pum_sg13g2_metal_eco,die_area_um2,1.46313e+06
pum_sg13g2_metal_eco,excepted_endpoints,1512
pum_sg13g2_metal_eco,exceptions,18
pum_sg13g2_metal_eco,hold_slack_ns,0.053723
pum_sg13g2_metal_eco,max_delays_ns,66
pum_sg13g2_metal_eco,period_ns,6
pum_sg13g2_metal_eco,power_mw,64.2229
pum_sg13g2_metal_eco,setup_slack_ns,1.19674
pum_sg13g2_metal_eco,synth_cells,23216
pum_sg13g2_metal_eco,timed_endpoints,26942
pum_sg13g2_metal_eco,wire_length_um,1.60265e+06
