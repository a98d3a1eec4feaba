revision,figure,value,limit,verdict
base,busy_cells_mw_FF,45.893,,pass
base,busy_cells_mw_SS,28.316,,pass
base,busy_cells_mw_TT,35.635,,pass
base,busy_srams_mw_FF,22.550,,pass
base,busy_srams_mw_SS,22.550,,pass
base,busy_srams_mw_TT,22.550,,pass
base,idle_cells_mw_FF,4.603,,pass
base,idle_cells_mw_SS,3.052,,pass
base,idle_cells_mw_TT,3.592,,pass
base,idle_share_pct_FF,10.0,100,pass
base,idle_share_pct_SS,10.8,100,pass
base,idle_share_pct_TT,10.1,100,pass
base,idle_srams_mw_FF,1.031,,pass
base,idle_srams_mw_SS,1.031,,pass
base,idle_srams_mw_TT,1.031,,pass
base,leakage_cells_mw_FF,0.0096,,pass
base,leakage_cells_mw_SS,0.1758,,pass
base,leakage_cells_mw_TT,0.0150,,pass
compact,busy_cells_mw_FF,44.930,,pass
compact,busy_cells_mw_SS,27.751,,pass
compact,busy_cells_mw_TT,34.907,,pass
compact,busy_srams_mw_FF,22.550,,pass
compact,busy_srams_mw_SS,22.550,,pass
compact,busy_srams_mw_TT,22.550,,pass
compact,idle_cells_mw_FF,4.631,,pass
compact,idle_cells_mw_SS,3.066,,pass
compact,idle_cells_mw_TT,3.608,,pass
compact,idle_share_pct_FF,10.3,100,pass
compact,idle_share_pct_SS,11.0,100,pass
compact,idle_share_pct_TT,10.3,100,pass
compact,idle_srams_mw_FF,1.031,,pass
compact,idle_srams_mw_SS,1.031,,pass
compact,idle_srams_mw_TT,1.031,,pass
compact,leakage_cells_mw_FF,0.0098,,pass
compact,leakage_cells_mw_SS,0.1784,,pass
compact,leakage_cells_mw_TT,0.0154,,pass
compact_rco,busy_cells_mw_FF,44.924,,pass
compact_rco,busy_cells_mw_SS,27.748,,pass
compact_rco,busy_cells_mw_TT,34.903,,pass
compact_rco,busy_srams_mw_FF,22.550,,pass
compact_rco,busy_srams_mw_SS,22.550,,pass
compact_rco,busy_srams_mw_TT,22.550,,pass
compact_rco,idle_cells_mw_FF,4.631,,pass
compact_rco,idle_cells_mw_SS,3.066,,pass
compact_rco,idle_cells_mw_TT,3.608,,pass
compact_rco,idle_share_pct_FF,10.3,100,pass
compact_rco,idle_share_pct_SS,11.1,100,pass
compact_rco,idle_share_pct_TT,10.3,100,pass
compact_rco,idle_srams_mw_FF,1.031,,pass
compact_rco,idle_srams_mw_SS,1.031,,pass
compact_rco,idle_srams_mw_TT,1.031,,pass
compact_rco,leakage_cells_mw_FF,0.0098,,pass
compact_rco,leakage_cells_mw_SS,0.1784,,pass
compact_rco,leakage_cells_mw_TT,0.0154,,pass
eco,busy_cells_mw_FF,45.879,,pass
eco,busy_cells_mw_SS,28.310,,pass
eco,busy_cells_mw_TT,35.629,,pass
eco,busy_srams_mw_FF,22.550,,pass
eco,busy_srams_mw_SS,22.550,,pass
eco,busy_srams_mw_TT,22.550,,pass
eco,idle_cells_mw_FF,4.604,,pass
eco,idle_cells_mw_SS,3.051,,pass
eco,idle_cells_mw_TT,3.592,,pass
eco,idle_share_pct_FF,10.0,100,pass
eco,idle_share_pct_SS,10.8,100,pass
eco,idle_share_pct_TT,10.1,100,pass
eco,idle_srams_mw_FF,1.031,,pass
eco,idle_srams_mw_SS,1.031,,pass
eco,idle_srams_mw_TT,1.031,,pass
eco,leakage_cells_mw_FF,0.0095,,pass
eco,leakage_cells_mw_SS,0.1746,,pass
eco,leakage_cells_mw_TT,0.0148,,pass
eco_rco,busy_cells_mw_FF,45.873,,pass
eco_rco,busy_cells_mw_SS,28.307,,pass
eco_rco,busy_cells_mw_TT,35.626,,pass
eco_rco,busy_srams_mw_FF,22.550,,pass
eco_rco,busy_srams_mw_SS,22.550,,pass
eco_rco,busy_srams_mw_TT,22.550,,pass
eco_rco,idle_cells_mw_FF,4.604,,pass
eco_rco,idle_cells_mw_SS,3.051,,pass
eco_rco,idle_cells_mw_TT,3.592,,pass
eco_rco,idle_share_pct_FF,10.0,100,pass
eco_rco,idle_share_pct_SS,10.8,100,pass
eco_rco,idle_share_pct_TT,10.1,100,pass
eco_rco,idle_srams_mw_FF,1.031,,pass
eco_rco,idle_srams_mw_SS,1.031,,pass
eco_rco,idle_srams_mw_TT,1.031,,pass
eco_rco,leakage_cells_mw_FF,0.0095,,pass
eco_rco,leakage_cells_mw_SS,0.1746,,pass
eco_rco,leakage_cells_mw_TT,0.0148,,pass
fast,busy_cells_mw_FF,55.368,,pass
fast,busy_cells_mw_SS,34.369,,pass
fast,busy_cells_mw_TT,43.013,,pass
fast,busy_srams_mw_FF,26.840,,pass
fast,busy_srams_mw_SS,26.840,,pass
fast,busy_srams_mw_TT,26.840,,pass
fast,idle_cells_mw_FF,5.585,,pass
fast,idle_cells_mw_SS,3.854,,pass
fast,idle_cells_mw_TT,4.365,,pass
fast,idle_share_pct_FF,10.1,100,pass
fast,idle_share_pct_SS,11.2,100,pass
fast,idle_share_pct_TT,10.1,100,pass
fast,idle_srams_mw_FF,1.031,,pass
fast,idle_srams_mw_SS,1.031,,pass
fast,idle_srams_mw_TT,1.031,,pass
fast,leakage_cells_mw_FF,0.0284,,pass
fast,leakage_cells_mw_SS,0.3484,,pass
fast,leakage_cells_mw_TT,0.0442,,pass
fast_rco,busy_cells_mw_FF,55.361,,pass
fast_rco,busy_cells_mw_SS,34.365,,pass
fast_rco,busy_cells_mw_TT,43.008,,pass
fast_rco,busy_srams_mw_FF,26.840,,pass
fast_rco,busy_srams_mw_SS,26.840,,pass
fast_rco,busy_srams_mw_TT,26.840,,pass
fast_rco,idle_cells_mw_FF,5.585,,pass
fast_rco,idle_cells_mw_SS,3.855,,pass
fast_rco,idle_cells_mw_TT,4.365,,pass
fast_rco,idle_share_pct_FF,10.1,100,pass
fast_rco,idle_share_pct_SS,11.2,100,pass
fast_rco,idle_share_pct_TT,10.1,100,pass
fast_rco,idle_srams_mw_FF,1.031,,pass
fast_rco,idle_srams_mw_SS,1.031,,pass
fast_rco,idle_srams_mw_TT,1.031,,pass
fast_rco,leakage_cells_mw_FF,0.0284,,pass
fast_rco,leakage_cells_mw_SS,0.3485,,pass
fast_rco,leakage_cells_mw_TT,0.0442,,pass
rco,busy_cells_mw_FF,45.887,,pass
rco,busy_cells_mw_SS,28.313,,pass
rco,busy_cells_mw_TT,35.631,,pass
rco,busy_srams_mw_FF,22.550,,pass
rco,busy_srams_mw_SS,22.550,,pass
rco,busy_srams_mw_TT,22.550,,pass
rco,idle_cells_mw_FF,4.603,,pass
rco,idle_cells_mw_SS,3.052,,pass
rco,idle_cells_mw_TT,3.592,,pass
rco,idle_share_pct_FF,10.0,100,pass
rco,idle_share_pct_SS,10.8,100,pass
rco,idle_share_pct_TT,10.1,100,pass
rco,idle_srams_mw_FF,1.031,,pass
rco,idle_srams_mw_SS,1.031,,pass
rco,idle_srams_mw_TT,1.031,,pass
rco,leakage_cells_mw_FF,0.0096,,pass
rco,leakage_cells_mw_SS,0.1758,,pass
rco,leakage_cells_mw_TT,0.0150,,pass
