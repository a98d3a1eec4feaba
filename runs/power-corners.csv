revision,figure,value,limit,verdict
base,busy_cells_mw_FF,42.287,,pass
base,busy_cells_mw_SS,26.126,,pass
base,busy_cells_mw_TT,32.919,,pass
base,busy_srams_mw_FF,22.550,,pass
base,busy_srams_mw_SS,22.550,,pass
base,busy_srams_mw_TT,22.550,,pass
base,idle_cells_mw_FF,4.520,,pass
base,idle_cells_mw_SS,2.946,,pass
base,idle_cells_mw_TT,3.528,,pass
base,idle_share_pct_FF,10.7,100,pass
base,idle_share_pct_SS,11.3,100,pass
base,idle_share_pct_TT,10.7,100,pass
base,idle_srams_mw_FF,1.031,,pass
base,idle_srams_mw_SS,1.031,,pass
base,idle_srams_mw_TT,1.031,,pass
base,leakage_cells_mw_FF,0.0074,,pass
base,leakage_cells_mw_SS,0.1319,,pass
base,leakage_cells_mw_TT,0.0114,,pass
compact,busy_cells_mw_FF,42.716,,pass
compact,busy_cells_mw_SS,26.417,,pass
compact,busy_cells_mw_TT,33.257,,pass
compact,busy_srams_mw_FF,22.550,,pass
compact,busy_srams_mw_SS,22.550,,pass
compact,busy_srams_mw_TT,22.550,,pass
compact,idle_cells_mw_FF,4.611,,pass
compact,idle_cells_mw_SS,3.016,,pass
compact,idle_cells_mw_TT,3.595,,pass
compact,idle_share_pct_FF,10.8,100,pass
compact,idle_share_pct_SS,11.4,100,pass
compact,idle_share_pct_TT,10.8,100,pass
compact,idle_srams_mw_FF,1.031,,pass
compact,idle_srams_mw_SS,1.031,,pass
compact,idle_srams_mw_TT,1.031,,pass
compact,leakage_cells_mw_FF,0.0081,,pass
compact,leakage_cells_mw_SS,0.1440,,pass
compact,leakage_cells_mw_TT,0.0127,,pass
compact_rco,busy_cells_mw_FF,42.713,,pass
compact_rco,busy_cells_mw_SS,26.415,,pass
compact_rco,busy_cells_mw_TT,33.255,,pass
compact_rco,busy_srams_mw_FF,22.550,,pass
compact_rco,busy_srams_mw_SS,22.550,,pass
compact_rco,busy_srams_mw_TT,22.550,,pass
compact_rco,idle_cells_mw_FF,4.611,,pass
compact_rco,idle_cells_mw_SS,3.016,,pass
compact_rco,idle_cells_mw_TT,3.595,,pass
compact_rco,idle_share_pct_FF,10.8,100,pass
compact_rco,idle_share_pct_SS,11.4,100,pass
compact_rco,idle_share_pct_TT,10.8,100,pass
compact_rco,idle_srams_mw_FF,1.031,,pass
compact_rco,idle_srams_mw_SS,1.031,,pass
compact_rco,idle_srams_mw_TT,1.031,,pass
compact_rco,leakage_cells_mw_FF,0.0081,,pass
compact_rco,leakage_cells_mw_SS,0.1441,,pass
compact_rco,leakage_cells_mw_TT,0.0127,,pass
eco,busy_cells_mw_FF,42.327,,pass
eco,busy_cells_mw_SS,26.152,,pass
eco,busy_cells_mw_TT,32.952,,pass
eco,busy_srams_mw_FF,22.550,,pass
eco,busy_srams_mw_SS,22.550,,pass
eco,busy_srams_mw_TT,22.550,,pass
eco,idle_cells_mw_FF,4.521,,pass
eco,idle_cells_mw_SS,2.946,,pass
eco,idle_cells_mw_TT,3.529,,pass
eco,idle_share_pct_FF,10.7,100,pass
eco,idle_share_pct_SS,11.3,100,pass
eco,idle_share_pct_TT,10.7,100,pass
eco,idle_srams_mw_FF,1.031,,pass
eco,idle_srams_mw_SS,1.031,,pass
eco,idle_srams_mw_TT,1.031,,pass
eco,leakage_cells_mw_FF,0.0073,,pass
eco,leakage_cells_mw_SS,0.1314,,pass
eco,leakage_cells_mw_TT,0.0113,,pass
eco_rco,busy_cells_mw_FF,42.325,,pass
eco_rco,busy_cells_mw_SS,26.151,,pass
eco_rco,busy_cells_mw_TT,32.950,,pass
eco_rco,busy_srams_mw_FF,22.550,,pass
eco_rco,busy_srams_mw_SS,22.550,,pass
eco_rco,busy_srams_mw_TT,22.550,,pass
eco_rco,idle_cells_mw_FF,4.521,,pass
eco_rco,idle_cells_mw_SS,2.946,,pass
eco_rco,idle_cells_mw_TT,3.529,,pass
eco_rco,idle_share_pct_FF,10.7,100,pass
eco_rco,idle_share_pct_SS,11.3,100,pass
eco_rco,idle_share_pct_TT,10.7,100,pass
eco_rco,idle_srams_mw_FF,1.031,,pass
eco_rco,idle_srams_mw_SS,1.031,,pass
eco_rco,idle_srams_mw_TT,1.031,,pass
eco_rco,leakage_cells_mw_FF,0.0073,,pass
eco_rco,leakage_cells_mw_SS,0.1314,,pass
eco_rco,leakage_cells_mw_TT,0.0113,,pass
fast,busy_cells_mw_FF,51.026,,pass
fast,busy_cells_mw_SS,31.779,,pass
fast,busy_cells_mw_TT,39.709,,pass
fast,busy_srams_mw_FF,26.840,,pass
fast,busy_srams_mw_SS,26.840,,pass
fast,busy_srams_mw_TT,26.840,,pass
fast,idle_cells_mw_FF,5.515,,pass
fast,idle_cells_mw_SS,3.806,,pass
fast,idle_cells_mw_TT,4.318,,pass
fast,idle_share_pct_FF,10.8,100,pass
fast,idle_share_pct_SS,12.0,100,pass
fast,idle_share_pct_TT,10.9,100,pass
fast,idle_srams_mw_FF,1.031,,pass
fast,idle_srams_mw_SS,1.031,,pass
fast,idle_srams_mw_TT,1.031,,pass
fast,leakage_cells_mw_FF,0.0272,,pass
fast,leakage_cells_mw_SS,0.3307,,pass
fast,leakage_cells_mw_TT,0.0431,,pass
fast_rco,busy_cells_mw_FF,51.022,,pass
fast_rco,busy_cells_mw_SS,31.776,,pass
fast_rco,busy_cells_mw_TT,39.706,,pass
fast_rco,busy_srams_mw_FF,26.840,,pass
fast_rco,busy_srams_mw_SS,26.840,,pass
fast_rco,busy_srams_mw_TT,26.840,,pass
fast_rco,idle_cells_mw_FF,5.515,,pass
fast_rco,idle_cells_mw_SS,3.806,,pass
fast_rco,idle_cells_mw_TT,4.318,,pass
fast_rco,idle_share_pct_FF,10.8,100,pass
fast_rco,idle_share_pct_SS,12.0,100,pass
fast_rco,idle_share_pct_TT,10.9,100,pass
fast_rco,idle_srams_mw_FF,1.031,,pass
fast_rco,idle_srams_mw_SS,1.031,,pass
fast_rco,idle_srams_mw_TT,1.031,,pass
fast_rco,leakage_cells_mw_FF,0.0272,,pass
fast_rco,leakage_cells_mw_SS,0.3307,,pass
fast_rco,leakage_cells_mw_TT,0.0431,,pass
rco,busy_cells_mw_FF,42.285,,pass
rco,busy_cells_mw_SS,26.125,,pass
rco,busy_cells_mw_TT,32.917,,pass
rco,busy_srams_mw_FF,22.550,,pass
rco,busy_srams_mw_SS,22.550,,pass
rco,busy_srams_mw_TT,22.550,,pass
rco,idle_cells_mw_FF,4.520,,pass
rco,idle_cells_mw_SS,2.946,,pass
rco,idle_cells_mw_TT,3.528,,pass
rco,idle_share_pct_FF,10.7,100,pass
rco,idle_share_pct_SS,11.3,100,pass
rco,idle_share_pct_TT,10.7,100,pass
rco,idle_srams_mw_FF,1.031,,pass
rco,idle_srams_mw_SS,1.031,,pass
rco,idle_srams_mw_TT,1.031,,pass
rco,leakage_cells_mw_FF,0.0074,,pass
rco,leakage_cells_mw_SS,0.1319,,pass
rco,leakage_cells_mw_TT,0.0114,,pass
