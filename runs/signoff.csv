name,figure,value
chiloe_rxp,bench_desc_latency_cycles,10
chiloe_rxp,bench_gbps,512
chiloe_rxp,bench_idle_end_ns,3904.5
chiloe_rxp,bench_idle_start_ns,3584.5
chiloe_rxp,bench_mpps,1000
chiloe_rxp,cell_area_um2,10190.3
chiloe_rxp,core_area_um2,29719.9
chiloe_rxp,die_area_um2,30485
chiloe_rxp,excepted_endpoints,616
chiloe_rxp,exceptions,14
chiloe_rxp,hold_slack_ns,0.013116
chiloe_rxp,max_delays_ns,1
chiloe_rxp,period_ns,1
chiloe_rxp,power_mw,50.4233
chiloe_rxp,setup_slack_ns,0.046056
chiloe_rxp,synth_cells,50864
chiloe_rxp,timed_endpoints,58158
chiloe_rxp,wire_length_um,522580
chiloe_rxp_compact,bench_desc_latency_cycles,10
chiloe_rxp_compact,bench_gbps,512
chiloe_rxp_compact,bench_idle_end_ns,3904.5
chiloe_rxp_compact,bench_idle_start_ns,3584.5
chiloe_rxp_compact,bench_mpps,1000
chiloe_rxp_compact,cell_area_um2,10039.8
chiloe_rxp_compact,core_area_um2,21298.5
chiloe_rxp_compact,die_area_um2,21947
chiloe_rxp_compact,excepted_endpoints,616
chiloe_rxp_compact,exceptions,14
chiloe_rxp_compact,hold_slack_ns,0.013286
chiloe_rxp_compact,max_delays_ns,1
chiloe_rxp_compact,period_ns,1
chiloe_rxp_compact,power_mw,49.9969
chiloe_rxp_compact,setup_slack_ns,0.059794
chiloe_rxp_compact,synth_cells,50864
chiloe_rxp_compact,timed_endpoints,58158
chiloe_rxp_compact,wire_length_um,489916
chiloe_rxp_eco,bench_desc_latency_cycles,10
chiloe_rxp_eco,bench_gbps,512
chiloe_rxp_eco,bench_idle_end_ns,3904.5
chiloe_rxp_eco,bench_idle_start_ns,3584.5
chiloe_rxp_eco,bench_mpps,1000
chiloe_rxp_eco,cell_area_um2,10181.2
chiloe_rxp_eco,core_area_um2,29719.9
chiloe_rxp_eco,die_area_um2,30485
chiloe_rxp_eco,eco_cells_touched,407
chiloe_rxp_eco,excepted_endpoints,616
chiloe_rxp_eco,exceptions,14
chiloe_rxp_eco,hold_slack_ns,0.013151
chiloe_rxp_eco,max_delays_ns,1
chiloe_rxp_eco,period_ns,1
chiloe_rxp_eco,power_mw,50.4207
chiloe_rxp_eco,setup_slack_ns,0.032536
chiloe_rxp_eco,synth_cells,50864
chiloe_rxp_eco,timed_endpoints,58158
chiloe_rxp_eco,wire_length_um,529228
chiloe_rxp_fast,bench_desc_latency_cycles,10
chiloe_rxp_fast,bench_gbps,614.6
chiloe_rxp_fast,bench_idle_end_ns,3255.5
chiloe_rxp_fast,bench_idle_start_ns,2988.6
chiloe_rxp_fast,bench_mpps,1200.5
chiloe_rxp_fast,cell_area_um2,10165.3
chiloe_rxp_fast,core_area_um2,29719.9
chiloe_rxp_fast,die_area_um2,30485
chiloe_rxp_fast,excepted_endpoints,616
chiloe_rxp_fast,exceptions,14
chiloe_rxp_fast,hold_slack_ns,0.011415
chiloe_rxp_fast,max_delays_ns,0.833
chiloe_rxp_fast,period_ns,0.833
chiloe_rxp_fast,power_mw,57.2125
chiloe_rxp_fast,setup_slack_ns,0.038098
chiloe_rxp_fast,synth_cells,50756
chiloe_rxp_fast,timed_endpoints,58158
chiloe_rxp_fast,wire_length_um,525743
