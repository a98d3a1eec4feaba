name,figure,value
chiloe_rxp,bench_desc_latency_cycles,10
chiloe_rxp,bench_gbps,512
chiloe_rxp,bench_idle_end_ns,3904.5
chiloe_rxp,bench_idle_start_ns,3584.5
chiloe_rxp,bench_mpps,1000
chiloe_rxp,cell_area_um2,9335.92
chiloe_rxp,core_area_um2,29719.9
chiloe_rxp,die_area_um2,30485
chiloe_rxp,excepted_endpoints,616
chiloe_rxp,exceptions,14
chiloe_rxp,hold_slack_ns,0.011169
chiloe_rxp,max_delays_ns,1
chiloe_rxp,period_ns,1
chiloe_rxp,power_mw,48.8656
chiloe_rxp,setup_slack_ns,0.035212
chiloe_rxp,synth_cells,51008
chiloe_rxp,timed_endpoints,58158
chiloe_rxp,wire_length_um,471848
chiloe_rxp_compact,bench_desc_latency_cycles,10
chiloe_rxp_compact,bench_gbps,512
chiloe_rxp_compact,bench_idle_end_ns,3904.5
chiloe_rxp_compact,bench_idle_start_ns,3584.5
chiloe_rxp_compact,bench_mpps,1000
chiloe_rxp_compact,cell_area_um2,9342.48
chiloe_rxp_compact,core_area_um2,21298.5
chiloe_rxp_compact,die_area_um2,21947
chiloe_rxp_compact,excepted_endpoints,616
chiloe_rxp_compact,exceptions,14
chiloe_rxp_compact,hold_slack_ns,0.009542
chiloe_rxp_compact,max_delays_ns,1
chiloe_rxp_compact,period_ns,1
chiloe_rxp_compact,power_mw,49.0543
chiloe_rxp_compact,setup_slack_ns,0.056587
chiloe_rxp_compact,synth_cells,51008
chiloe_rxp_compact,timed_endpoints,58158
chiloe_rxp_compact,wire_length_um,468392
chiloe_rxp_compact_rco,bench_desc_latency_cycles,10
chiloe_rxp_compact_rco,bench_gbps,512
chiloe_rxp_compact_rco,bench_idle_end_ns,3904.5
chiloe_rxp_compact_rco,bench_idle_start_ns,3584.5
chiloe_rxp_compact_rco,bench_mpps,1000
chiloe_rxp_compact_rco,cell_area_um2,9342.48
chiloe_rxp_compact_rco,core_area_um2,21298.5
chiloe_rxp_compact_rco,die_area_um2,21947
chiloe_rxp_compact_rco,excepted_endpoints,616
chiloe_rxp_compact_rco,exceptions,14
chiloe_rxp_compact_rco,hold_slack_ns,0.009542
chiloe_rxp_compact_rco,max_delays_ns,1
chiloe_rxp_compact_rco,period_ns,1
chiloe_rxp_compact_rco,power_mw,49.0533
chiloe_rxp_compact_rco,setup_slack_ns,0.056587
chiloe_rxp_compact_rco,synth_cells,51096
chiloe_rxp_compact_rco,timed_endpoints,58164
chiloe_rxp_compact_rco,wire_length_um,468552
chiloe_rxp_eco,bench_desc_latency_cycles,10
chiloe_rxp_eco,bench_gbps,512
chiloe_rxp_eco,bench_idle_end_ns,3904.5
chiloe_rxp_eco,bench_idle_start_ns,3584.5
chiloe_rxp_eco,bench_mpps,1000
chiloe_rxp_eco,cell_area_um2,9337.51
chiloe_rxp_eco,core_area_um2,29719.9
chiloe_rxp_eco,die_area_um2,30485
chiloe_rxp_eco,eco_cells_touched,136
chiloe_rxp_eco,excepted_endpoints,616
chiloe_rxp_eco,exceptions,14
chiloe_rxp_eco,hold_slack_ns,0.011168
chiloe_rxp_eco,max_delays_ns,1
chiloe_rxp_eco,period_ns,1
chiloe_rxp_eco,power_mw,48.8826
chiloe_rxp_eco,setup_slack_ns,0.026712
chiloe_rxp_eco,synth_cells,51008
chiloe_rxp_eco,timed_endpoints,58158
chiloe_rxp_eco,wire_length_um,478305
chiloe_rxp_eco_rco,bench_desc_latency_cycles,10
chiloe_rxp_eco_rco,bench_gbps,512
chiloe_rxp_eco_rco,bench_idle_end_ns,3904.5
chiloe_rxp_eco_rco,bench_idle_start_ns,3584.5
chiloe_rxp_eco_rco,bench_mpps,1000
chiloe_rxp_eco_rco,cell_area_um2,9337.51
chiloe_rxp_eco_rco,core_area_um2,29719.9
chiloe_rxp_eco_rco,die_area_um2,30485
chiloe_rxp_eco_rco,eco_cells_touched,0
chiloe_rxp_eco_rco,excepted_endpoints,616
chiloe_rxp_eco_rco,exceptions,14
chiloe_rxp_eco_rco,hold_slack_ns,0.011177
chiloe_rxp_eco_rco,max_delays_ns,1
chiloe_rxp_eco_rco,period_ns,1
chiloe_rxp_eco_rco,power_mw,48.8818
chiloe_rxp_eco_rco,setup_slack_ns,0.026713
chiloe_rxp_eco_rco,synth_cells,51096
chiloe_rxp_eco_rco,timed_endpoints,58164
chiloe_rxp_eco_rco,wire_length_um,478514
chiloe_rxp_fast,bench_desc_latency_cycles,10
chiloe_rxp_fast,bench_gbps,614.6
chiloe_rxp_fast,bench_idle_end_ns,3255.5
chiloe_rxp_fast,bench_idle_start_ns,2988.6
chiloe_rxp_fast,bench_mpps,1200.5
chiloe_rxp_fast,cell_area_um2,9396.15
chiloe_rxp_fast,core_area_um2,29719.9
chiloe_rxp_fast,die_area_um2,30485
chiloe_rxp_fast,excepted_endpoints,616
chiloe_rxp_fast,exceptions,14
chiloe_rxp_fast,hold_slack_ns,0.008327
chiloe_rxp_fast,max_delays_ns,0.833
chiloe_rxp_fast,period_ns,0.833
chiloe_rxp_fast,power_mw,55.3507
chiloe_rxp_fast,setup_slack_ns,0.037757
chiloe_rxp_fast,synth_cells,51271
chiloe_rxp_fast,timed_endpoints,58158
chiloe_rxp_fast,wire_length_um,472955
chiloe_rxp_fast_rco,bench_desc_latency_cycles,10
chiloe_rxp_fast_rco,bench_gbps,614.6
chiloe_rxp_fast_rco,bench_idle_end_ns,3255.5
chiloe_rxp_fast_rco,bench_idle_start_ns,2988.6
chiloe_rxp_fast_rco,bench_mpps,1200.5
chiloe_rxp_fast_rco,cell_area_um2,9396.15
chiloe_rxp_fast_rco,core_area_um2,29719.9
chiloe_rxp_fast_rco,die_area_um2,30485
chiloe_rxp_fast_rco,excepted_endpoints,616
chiloe_rxp_fast_rco,exceptions,14
chiloe_rxp_fast_rco,hold_slack_ns,0.008328
chiloe_rxp_fast_rco,max_delays_ns,0.833
chiloe_rxp_fast_rco,period_ns,0.833
chiloe_rxp_fast_rco,power_mw,55.3492
chiloe_rxp_fast_rco,setup_slack_ns,0.037757
chiloe_rxp_fast_rco,synth_cells,51255
chiloe_rxp_fast_rco,timed_endpoints,58164
chiloe_rxp_fast_rco,wire_length_um,473103
chiloe_rxp_rco,bench_desc_latency_cycles,10
chiloe_rxp_rco,bench_gbps,512
chiloe_rxp_rco,bench_idle_end_ns,3904.5
chiloe_rxp_rco,bench_idle_start_ns,3584.5
chiloe_rxp_rco,bench_mpps,1000
chiloe_rxp_rco,cell_area_um2,9335.92
chiloe_rxp_rco,core_area_um2,29719.9
chiloe_rxp_rco,die_area_um2,30485
chiloe_rxp_rco,excepted_endpoints,616
chiloe_rxp_rco,exceptions,14
chiloe_rxp_rco,hold_slack_ns,0.011183
chiloe_rxp_rco,max_delays_ns,1
chiloe_rxp_rco,period_ns,1
chiloe_rxp_rco,power_mw,48.8648
chiloe_rxp_rco,setup_slack_ns,0.035212
chiloe_rxp_rco,synth_cells,51096
chiloe_rxp_rco,timed_endpoints,58164
chiloe_rxp_rco,wire_length_um,472057
