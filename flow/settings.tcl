# Chiloe-RXP layout settings, by stage

# Libraries
set sram_master fakeram_256x64
set tap_master TAPCELL_ASAP7_75t_R
set site_name asap7sc7p5t

# Floorplan
set die_aspect 1.5
set target_utilization 0.50
set placement_allowance 0.04
set core_margin 1.08
set sram_halo 2.0
set pin_channel 8.0
set sram_row_gap 4.32
set pin_layers_east_west {M4 M6}
set pin_layers_south {M5 M7}
set tap_distance 25
set root_row_index 2

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set power_only_layers {M8 M9}
set supply_pin_layer M9

# Scan
set scan_master_map {DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R}
set scan_chains 16
set ring_chain 15

# Placement
set placement_density 0.62
