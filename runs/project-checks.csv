figure,value,limit,verdict
insertion_clk_mean_ps,266.6,,pass
insertion_clk_ps,288.6,350,pass
insertion_ring_clk_mean_ps,143.4,,pass
insertion_ring_clk_ps,154.0,350,pass
port_spread_clk_ps,19.4,,pass
port_spread_ring_clk_ps,5.1,,pass
slvt_cells,0,,pass
slvt_share_pct,0.00,28,pass
standard_cells,63703,,pass
