revision,figure,value,limit,verdict
base,busy_cells_mw,35.863,,pass
base,busy_srams_mw,22.550,,pass
base,check_clock-insertion,,,pass
base,check_floorplan-routed,,,pass
base,check_four-state,,,pass
base,check_idle-power,,,pass
base,check_scan-shift,,,pass
base,check_slvt-share,,,pass
base,idle_cells_mw,3.606,,pass
base,idle_share_pct,10.1,15,pass
base,idle_srams_mw,1.031,,pass
base,insertion_clk_FF_mean_ps,170.4,,pass
base,insertion_clk_FF_ps,188.6,350,pass
base,insertion_clk_mean_ps,289.1,,pass
base,insertion_clk_ps,309.9,350,pass
base,insertion_ring_clk_FF_mean_ps,107.6,,pass
base,insertion_ring_clk_FF_ps,111.9,350,pass
base,insertion_ring_clk_mean_ps,169.9,,pass
base,insertion_ring_clk_ps,171.7,350,pass
base,leakage_cells_mw,0.0153,,pass
base,port_spread_clk_FF_ps,23.5,,pass
base,port_spread_clk_ps,15.9,,pass
base,port_spread_ring_clk_FF_ps,2.7,,pass
base,port_spread_ring_clk_ps,1.8,,pass
base,scan_chains_failed,0,0,pass
base,scan_flops_shifted,13881,13881,pass
base,slvt_cells,0,,pass
base,slvt_share_pct,0.00,28,pass
base,standard_cells,63716,,pass
compact,busy_cells_mw,35.019,,pass
compact,busy_srams_mw,22.550,,pass
compact,check_clock-insertion,,,pass
compact,check_floorplan-routed,,,pass
compact,check_four-state,,,pass
compact,check_idle-power,,,pass
compact,check_scan-shift,,,pass
compact,check_slvt-share,,,pass
compact,idle_cells_mw,3.617,,pass
compact,idle_share_pct,10.3,15,pass
compact,idle_srams_mw,1.031,,pass
compact,insertion_clk_mean_ps,260.6,,pass
compact,insertion_clk_ps,288.6,350,pass
compact,insertion_ring_clk_mean_ps,162.8,,pass
compact,insertion_ring_clk_ps,164.6,350,pass
compact,leakage_cells_mw,0.0148,,pass
compact,port_spread_clk_ps,20.6,,pass
compact,port_spread_ring_clk_ps,1.5,,pass
compact,scan_chains_failed,0,0,pass
compact,scan_flops_shifted,13881,13881,pass
compact,slvt_cells,0,,pass
compact,slvt_share_pct,0.00,28,pass
compact,standard_cells,61845,,pass
eco,busy_cells_mw,35.857,,pass
eco,busy_srams_mw,22.550,,pass
eco,check_clock-insertion,,,pass
eco,check_floorplan-routed,,,pass
eco,check_four-state,,,pass
eco,check_idle-power,,,pass
eco,check_scan-shift,,,pass
eco,check_slvt-share,,,pass
eco,idle_cells_mw,3.607,,pass
eco,idle_share_pct,10.1,15,pass
eco,idle_srams_mw,1.031,,pass
eco,insertion_clk_FF_mean_ps,170.5,,pass
eco,insertion_clk_FF_ps,188.6,350,pass
eco,insertion_clk_mean_ps,289.4,,pass
eco,insertion_clk_ps,309.9,350,pass
eco,insertion_ring_clk_FF_mean_ps,107.6,,pass
eco,insertion_ring_clk_FF_ps,112.0,350,pass
eco,insertion_ring_clk_mean_ps,169.9,,pass
eco,insertion_ring_clk_ps,171.7,350,pass
eco,leakage_cells_mw,0.0151,,pass
eco,port_spread_clk_FF_ps,23.6,,pass
eco,port_spread_clk_ps,15.7,,pass
eco,port_spread_ring_clk_FF_ps,2.7,,pass
eco,port_spread_ring_clk_ps,1.8,,pass
eco,scan_chains_failed,0,0,pass
eco,scan_flops_shifted,13881,13881,pass
eco,slvt_cells,0,,pass
eco,slvt_share_pct,0.00,28,pass
eco,standard_cells,63694,,pass
fast,busy_cells_mw,43.210,,pass
fast,busy_srams_mw,26.840,,pass
fast,check_clock-insertion,,,pass
fast,check_floorplan-routed,,,pass
fast,check_four-state,,,pass
fast,check_idle-power,,,pass
fast,check_scan-shift,,,pass
fast,check_slvt-share,,,pass
fast,idle_cells_mw,4.404,,pass
fast,idle_share_pct,10.2,15,pass
fast,idle_srams_mw,1.031,,pass
fast,insertion_clk_mean_ps,267.5,,pass
fast,insertion_clk_ps,297.1,350,pass
fast,insertion_ring_clk_mean_ps,156.9,,pass
fast,insertion_ring_clk_ps,158.6,350,pass
fast,leakage_cells_mw,0.0780,,pass
fast,port_spread_clk_ps,16.7,,pass
fast,port_spread_ring_clk_ps,1.7,,pass
fast,scan_chains_failed,0,0,pass
fast,scan_flops_shifted,13881,13881,pass
fast,slvt_cells,5660,,pass
fast,slvt_share_pct,8.95,28,pass
fast,standard_cells,63264,,pass
