revision,figure,value,limit,verdict
base,busy_cells_mw_FF,46.185,,pass
base,busy_cells_mw_SS,28.502,,pass
base,busy_cells_mw_TT,35.863,,pass
base,busy_srams_mw_FF,22.550,,pass
base,busy_srams_mw_SS,22.550,,pass
base,busy_srams_mw_TT,22.550,,pass
base,idle_cells_mw_FF,4.624,,pass
base,idle_cells_mw_SS,3.068,,pass
base,idle_cells_mw_TT,3.606,,pass
base,idle_share_pct_FF,10.0,100,pass
base,idle_share_pct_SS,10.8,100,pass
base,idle_share_pct_TT,10.1,100,pass
base,idle_srams_mw_FF,1.031,,pass
base,idle_srams_mw_SS,1.031,,pass
base,idle_srams_mw_TT,1.031,,pass
base,leakage_cells_mw_FF,0.0097,,pass
base,leakage_cells_mw_SS,0.1785,,pass
base,leakage_cells_mw_TT,0.0153,,pass
compact,busy_cells_mw_FF,45.076,,pass
compact,busy_cells_mw_SS,27.835,,pass
compact,busy_cells_mw_TT,35.019,,pass
compact,busy_srams_mw_FF,22.550,,pass
compact,busy_srams_mw_SS,22.550,,pass
compact,busy_srams_mw_TT,22.550,,pass
compact,idle_cells_mw_FF,4.638,,pass
compact,idle_cells_mw_SS,3.068,,pass
compact,idle_cells_mw_TT,3.617,,pass
compact,idle_share_pct_FF,10.3,100,pass
compact,idle_share_pct_SS,11.0,100,pass
compact,idle_share_pct_TT,10.3,100,pass
compact,idle_srams_mw_FF,1.031,,pass
compact,idle_srams_mw_SS,1.031,,pass
compact,idle_srams_mw_TT,1.031,,pass
compact,leakage_cells_mw_FF,0.0094,,pass
compact,leakage_cells_mw_SS,0.1732,,pass
compact,leakage_cells_mw_TT,0.0148,,pass
eco,busy_cells_mw_FF,46.168,,pass
eco,busy_cells_mw_SS,28.494,,pass
eco,busy_cells_mw_TT,35.857,,pass
eco,busy_srams_mw_FF,22.550,,pass
eco,busy_srams_mw_SS,22.550,,pass
eco,busy_srams_mw_TT,22.550,,pass
eco,idle_cells_mw_FF,4.626,,pass
eco,idle_cells_mw_SS,3.067,,pass
eco,idle_cells_mw_TT,3.607,,pass
eco,idle_share_pct_FF,10.0,100,pass
eco,idle_share_pct_SS,10.8,100,pass
eco,idle_share_pct_TT,10.1,100,pass
eco,idle_srams_mw_FF,1.031,,pass
eco,idle_srams_mw_SS,1.031,,pass
eco,idle_srams_mw_TT,1.031,,pass
eco,leakage_cells_mw_FF,0.0096,,pass
eco,leakage_cells_mw_SS,0.1769,,pass
eco,leakage_cells_mw_TT,0.0151,,pass
fast,busy_cells_mw_FF,55.607,,pass
fast,busy_cells_mw_SS,34.848,,pass
fast,busy_cells_mw_TT,43.210,,pass
fast,busy_srams_mw_FF,26.840,,pass
fast,busy_srams_mw_SS,26.840,,pass
fast,busy_srams_mw_TT,26.840,,pass
fast,idle_cells_mw_FF,5.597,,pass
fast,idle_cells_mw_SS,4.135,,pass
fast,idle_cells_mw_TT,4.404,,pass
fast,idle_share_pct_FF,10.1,100,pass
fast,idle_share_pct_SS,11.9,100,pass
fast,idle_share_pct_TT,10.2,100,pass
fast,idle_srams_mw_FF,1.031,,pass
fast,idle_srams_mw_SS,1.031,,pass
fast,idle_srams_mw_TT,1.031,,pass
fast,leakage_cells_mw_FF,0.0497,,pass
fast,leakage_cells_mw_SS,0.5527,,pass
fast,leakage_cells_mw_TT,0.0780,,pass
