name,figure,value
saluzzo_icp,assoc_tile_excess_cycles,13
saluzzo_icp,bench_assoc_cycles,32781
saluzzo_icp,bench_assoc_interval,4
saluzzo_icp,bench_pair_latency,16
saluzzo_icp,bench_render_cycles,2070
saluzzo_icp,cell_area_um2,10640.2
saluzzo_icp,core_area_um2,52656
saluzzo_icp,die_area_um2,54669.6
saluzzo_icp,excepted_endpoints,310
saluzzo_icp,exceptions,16
saluzzo_icp,hold_slack_ns,0.003821
saluzzo_icp,max_delays_ns,1
saluzzo_icp,period_ns,0.909
saluzzo_icp,power_mw,49.2796
saluzzo_icp,setup_slack_ns,0.033966
saluzzo_icp,synth_cells,55013
saluzzo_icp,timed_endpoints,60079
saluzzo_icp,wire_length_um,498219
saluzzo_icp_fast,assoc_tile_excess_cycles,13
saluzzo_icp_fast,bench_assoc_cycles,32781
saluzzo_icp_fast,bench_assoc_interval,4
saluzzo_icp_fast,bench_pair_latency,16
saluzzo_icp_fast,bench_render_cycles,1051
saluzzo_icp_fast,cell_area_um2,10594.6
saluzzo_icp_fast,core_area_um2,52656
saluzzo_icp_fast,die_area_um2,54669.6
saluzzo_icp_fast,excepted_endpoints,310
saluzzo_icp_fast,exceptions,16
saluzzo_icp_fast,hold_slack_ns,0.009426
saluzzo_icp_fast,max_delays_ns,1
saluzzo_icp_fast,period_ns,0.909
saluzzo_icp_fast,power_mw,48.8062
saluzzo_icp_fast,setup_slack_ns,0.008167
saluzzo_icp_fast,synth_cells,54720
saluzzo_icp_fast,timed_endpoints,60063
saluzzo_icp_fast,wire_length_um,508259
saluzzo_icp_gate_counters,assoc_tile_excess_cycles,13
saluzzo_icp_gate_counters,bench_assoc_cycles,32781
saluzzo_icp_gate_counters,bench_assoc_interval,4
saluzzo_icp_gate_counters,bench_pair_latency,16
saluzzo_icp_gate_counters,bench_render_cycles,1051
saluzzo_icp_gate_counters,cell_area_um2,10430.2
saluzzo_icp_gate_counters,core_area_um2,52656
saluzzo_icp_gate_counters,die_area_um2,54669.6
saluzzo_icp_gate_counters,excepted_endpoints,310
saluzzo_icp_gate_counters,exceptions,16
saluzzo_icp_gate_counters,hold_slack_ns,0.010051
saluzzo_icp_gate_counters,max_delays_ns,1
saluzzo_icp_gate_counters,period_ns,1
saluzzo_icp_gate_counters,power_mw,46.2119
saluzzo_icp_gate_counters,setup_slack_ns,0.032265
saluzzo_icp_gate_counters,synth_cells,53791
saluzzo_icp_gate_counters,timed_endpoints,60063
saluzzo_icp_gate_counters,wire_length_um,485780
saluzzo_icp_saturation_flag,assoc_tile_excess_cycles,13
saluzzo_icp_saturation_flag,bench_assoc_cycles,32781
saluzzo_icp_saturation_flag,bench_assoc_interval,4
saluzzo_icp_saturation_flag,bench_pair_latency,16
saluzzo_icp_saturation_flag,bench_render_cycles,1051
saluzzo_icp_saturation_flag,cell_area_um2,10600.7
saluzzo_icp_saturation_flag,core_area_um2,52656
saluzzo_icp_saturation_flag,die_area_um2,54669.6
saluzzo_icp_saturation_flag,excepted_endpoints,310
saluzzo_icp_saturation_flag,exceptions,16
saluzzo_icp_saturation_flag,hold_slack_ns,0.002482
saluzzo_icp_saturation_flag,max_delays_ns,1
saluzzo_icp_saturation_flag,period_ns,0.909
saluzzo_icp_saturation_flag,power_mw,49.6563
saluzzo_icp_saturation_flag,setup_slack_ns,0.039708
saluzzo_icp_saturation_flag,synth_cells,55020
saluzzo_icp_saturation_flag,timed_endpoints,60071
saluzzo_icp_saturation_flag,wire_length_um,505409
saluzzo_icp_spares,assoc_tile_excess_cycles,13
saluzzo_icp_spares,bench_assoc_cycles,32781
saluzzo_icp_spares,bench_assoc_interval,4
saluzzo_icp_spares,bench_pair_latency,16
saluzzo_icp_spares,bench_render_cycles,1051
saluzzo_icp_spares,cell_area_um2,10600.7
saluzzo_icp_spares,core_area_um2,52656
saluzzo_icp_spares,die_area_um2,54669.6
saluzzo_icp_spares,excepted_endpoints,310
saluzzo_icp_spares,exceptions,16
saluzzo_icp_spares,hold_slack_ns,0.002587
saluzzo_icp_spares,max_delays_ns,1
saluzzo_icp_spares,period_ns,0.909
saluzzo_icp_spares,power_mw,49.6561
saluzzo_icp_spares,setup_slack_ns,0.039708
saluzzo_icp_spares,synth_cells,54720
saluzzo_icp_spares,timed_endpoints,60063
saluzzo_icp_spares,wire_length_um,505269
