revision,figure,value,limit,verdict
base,busy_cells_mw,32.919,,pass
base,busy_srams_mw,22.550,,pass
base,check_clock-insertion,,,pass
base,check_floorplan-routed,,,pass
base,check_four-state,,,pass
base,check_idle-power,,,pass
base,check_scan-shift,,,pass
base,check_slvt-share,,,pass
base,idle_cells_mw,3.528,,pass
base,idle_share_pct,10.7,15,pass
base,idle_srams_mw,1.031,,pass
base,insertion_clk_FF_mean_ps,170.4,,pass
base,insertion_clk_FF_ps,188.6,350,pass
base,insertion_clk_mean_ps,275.9,,pass
base,insertion_clk_ps,305.2,350,pass
base,insertion_ring_clk_FF_mean_ps,107.6,,pass
base,insertion_ring_clk_FF_ps,111.9,350,pass
base,insertion_ring_clk_mean_ps,158.8,,pass
base,insertion_ring_clk_ps,170.2,350,pass
base,leakage_cells_mw,0.0114,,pass
base,port_spread_clk_FF_ps,23.5,,pass
base,port_spread_clk_ps,21.1,,pass
base,port_spread_ring_clk_FF_ps,2.7,,pass
base,port_spread_ring_clk_ps,4.3,,pass
base,scan_chains_failed,0,0,pass
base,scan_flops_shifted,13881,13881,pass
base,slvt_cells,0,,pass
base,slvt_share_pct,0.00,28,pass
base,standard_cells,62417,,pass
compact,busy_cells_mw,33.257,,pass
compact,busy_srams_mw,22.550,,pass
compact,check_clock-insertion,,,pass
compact,check_floorplan-routed,,,pass
compact,check_four-state,,,pass
compact,check_idle-power,,,pass
compact,check_scan-shift,,,pass
compact,check_slvt-share,,,pass
compact,idle_cells_mw,3.595,,pass
compact,idle_share_pct,10.8,15,pass
compact,idle_srams_mw,1.031,,pass
compact,insertion_clk_mean_ps,274.9,,pass
compact,insertion_clk_ps,297.5,350,pass
compact,insertion_ring_clk_mean_ps,165.9,,pass
compact,insertion_ring_clk_ps,167.3,350,pass
compact,leakage_cells_mw,0.0127,,pass
compact,port_spread_clk_ps,16.6,,pass
compact,port_spread_ring_clk_ps,2.3,,pass
compact,scan_chains_failed,0,0,pass
compact,scan_flops_shifted,13881,13881,pass
compact,slvt_cells,0,,pass
compact,slvt_share_pct,0.00,28,pass
compact,standard_cells,61783,,pass
compact_rco,busy_cells_mw,33.255,,pass
compact_rco,busy_srams_mw,22.550,,pass
compact_rco,check_clock-insertion,,,pass
compact_rco,check_floorplan-routed,,,pass
compact_rco,check_four-state,,,pass
compact_rco,check_idle-power,,,pass
compact_rco,check_scan-shift,,,pass
compact_rco,check_slvt-share,,,pass
compact_rco,idle_cells_mw,3.595,,pass
compact_rco,idle_share_pct,10.8,15,pass
compact_rco,idle_srams_mw,1.031,,pass
compact_rco,insertion_clk_mean_ps,274.9,,pass
compact_rco,insertion_clk_ps,297.5,350,pass
compact_rco,insertion_ring_clk_mean_ps,165.9,,pass
compact_rco,insertion_ring_clk_ps,167.3,350,pass
compact_rco,leakage_cells_mw,0.0127,,pass
compact_rco,port_spread_clk_ps,16.6,,pass
compact_rco,port_spread_ring_clk_ps,2.3,,pass
compact_rco,scan_chains_failed,0,0,pass
compact_rco,scan_flops_shifted,13881,13881,pass
compact_rco,slvt_cells,0,,pass
compact_rco,slvt_share_pct,0.00,28,pass
compact_rco,standard_cells,61783,,pass
eco,busy_cells_mw,32.952,,pass
eco,busy_srams_mw,22.550,,pass
eco,check_clock-insertion,,,pass
eco,check_floorplan-routed,,,pass
eco,check_four-state,,,pass
eco,check_idle-power,,,pass
eco,check_scan-shift,,,pass
eco,check_slvt-share,,,pass
eco,idle_cells_mw,3.529,,pass
eco,idle_share_pct,10.7,15,pass
eco,idle_srams_mw,1.031,,pass
eco,insertion_clk_FF_mean_ps,170.5,,pass
eco,insertion_clk_FF_ps,188.6,350,pass
eco,insertion_clk_mean_ps,276.0,,pass
eco,insertion_clk_ps,305.2,350,pass
eco,insertion_ring_clk_FF_mean_ps,107.6,,pass
eco,insertion_ring_clk_FF_ps,112.0,350,pass
eco,insertion_ring_clk_mean_ps,158.8,,pass
eco,insertion_ring_clk_ps,170.2,350,pass
eco,leakage_cells_mw,0.0113,,pass
eco,port_spread_clk_FF_ps,23.6,,pass
eco,port_spread_clk_ps,21.1,,pass
eco,port_spread_ring_clk_FF_ps,2.7,,pass
eco,port_spread_ring_clk_ps,4.3,,pass
eco,scan_chains_failed,0,0,pass
eco,scan_flops_shifted,13881,13881,pass
eco,slvt_cells,0,,pass
eco,slvt_share_pct,0.00,28,pass
eco,standard_cells,62433,,pass
eco_rco,busy_cells_mw,32.950,,pass
eco_rco,busy_srams_mw,22.550,,pass
eco_rco,check_clock-insertion,,,pass
eco_rco,check_floorplan-routed,,,pass
eco_rco,check_four-state,,,pass
eco_rco,check_idle-power,,,pass
eco_rco,check_scan-shift,,,pass
eco_rco,check_slvt-share,,,pass
eco_rco,idle_cells_mw,3.529,,pass
eco_rco,idle_share_pct,10.7,15,pass
eco_rco,idle_srams_mw,1.031,,pass
eco_rco,insertion_clk_mean_ps,276.0,,pass
eco_rco,insertion_clk_ps,305.2,350,pass
eco_rco,insertion_ring_clk_mean_ps,158.8,,pass
eco_rco,insertion_ring_clk_ps,170.2,350,pass
eco_rco,leakage_cells_mw,0.0113,,pass
eco_rco,port_spread_clk_ps,20.9,,pass
eco_rco,port_spread_ring_clk_ps,4.3,,pass
eco_rco,scan_chains_failed,0,0,pass
eco_rco,scan_flops_shifted,13881,13881,pass
eco_rco,slvt_cells,0,,pass
eco_rco,slvt_share_pct,0.00,28,pass
eco_rco,standard_cells,62433,,pass
fast,busy_cells_mw,39.709,,pass
fast,busy_srams_mw,26.840,,pass
fast,check_clock-insertion,,,pass
fast,check_floorplan-routed,,,pass
fast,check_four-state,,,pass
fast,check_idle-power,,,pass
fast,check_scan-shift,,,pass
fast,check_slvt-share,,,pass
fast,idle_cells_mw,4.318,,pass
fast,idle_share_pct,10.9,15,pass
fast,idle_srams_mw,1.031,,pass
fast,insertion_clk_mean_ps,268.0,,pass
fast,insertion_clk_ps,301.7,350,pass
fast,insertion_ring_clk_mean_ps,149.9,,pass
fast,insertion_ring_clk_ps,152.6,350,pass
fast,leakage_cells_mw,0.0431,,pass
fast,port_spread_clk_ps,23.0,,pass
fast,port_spread_ring_clk_ps,3.8,,pass
fast,scan_chains_failed,0,0,pass
fast,scan_flops_shifted,13881,13881,pass
fast,slvt_cells,4146,,pass
fast,slvt_share_pct,6.51,28,pass
fast,standard_cells,63656,,pass
fast_rco,busy_cells_mw,39.706,,pass
fast_rco,busy_srams_mw,26.840,,pass
fast_rco,check_clock-insertion,,,pass
fast_rco,check_floorplan-routed,,,pass
fast_rco,check_four-state,,,pass
fast_rco,check_idle-power,,,pass
fast_rco,check_scan-shift,,,pass
fast_rco,check_slvt-share,,,pass
fast_rco,idle_cells_mw,4.318,,pass
fast_rco,idle_share_pct,10.9,15,pass
fast_rco,idle_srams_mw,1.031,,pass
fast_rco,insertion_clk_mean_ps,268.0,,pass
fast_rco,insertion_clk_ps,301.7,350,pass
fast_rco,insertion_ring_clk_mean_ps,149.9,,pass
fast_rco,insertion_ring_clk_ps,152.6,350,pass
fast_rco,leakage_cells_mw,0.0431,,pass
fast_rco,port_spread_clk_ps,23.0,,pass
fast_rco,port_spread_ring_clk_ps,3.8,,pass
fast_rco,scan_chains_failed,0,0,pass
fast_rco,scan_flops_shifted,13881,13881,pass
fast_rco,slvt_cells,4146,,pass
fast_rco,slvt_share_pct,6.51,28,pass
fast_rco,standard_cells,63656,,pass
rco,busy_cells_mw,32.917,,pass
rco,busy_srams_mw,22.550,,pass
rco,check_clock-insertion,,,pass
rco,check_floorplan-routed,,,pass
rco,check_four-state,,,pass
rco,check_idle-power,,,pass
rco,check_scan-shift,,,pass
rco,check_slvt-share,,,pass
rco,idle_cells_mw,3.528,,pass
rco,idle_share_pct,10.7,15,pass
rco,idle_srams_mw,1.031,,pass
rco,insertion_clk_mean_ps,276.0,,pass
rco,insertion_clk_ps,305.2,350,pass
rco,insertion_ring_clk_mean_ps,158.8,,pass
rco,insertion_ring_clk_ps,170.2,350,pass
rco,leakage_cells_mw,0.0114,,pass
rco,port_spread_clk_ps,20.9,,pass
rco,port_spread_ring_clk_ps,4.3,,pass
rco,scan_chains_failed,0,0,pass
rco,scan_flops_shifted,13881,13881,pass
rco,slvt_cells,0,,pass
rco,slvt_share_pct,0.00,28,pass
rco,standard_cells,62417,,pass
