revision,figure,value,limit,verdict
base,insertion_clk_mean_ps,289.1,,pass
base,insertion_clk_ps,309.9,350,pass
base,insertion_ring_clk_mean_ps,169.9,,pass
base,insertion_ring_clk_ps,171.7,350,pass
base,port_spread_clk_ps,15.9,,pass
base,port_spread_ring_clk_ps,1.8,,pass
base,slvt_cells,0,,pass
base,slvt_share_pct,0.00,28,pass
base,standard_cells,63716,,pass
