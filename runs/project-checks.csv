figure,value,limit,verdict
insertion_clk_mean_ps,289.1,,pass
insertion_clk_ps,309.9,350,pass
insertion_ring_clk_mean_ps,169.9,,pass
insertion_ring_clk_ps,171.7,350,pass
port_spread_clk_ps,15.9,,pass
port_spread_ring_clk_ps,1.8,,pass
slvt_cells,0,,pass
slvt_share_pct,0.00,28,pass
standard_cells,63716,,pass
