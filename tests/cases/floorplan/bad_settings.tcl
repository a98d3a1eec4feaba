# Layout settings that miss the plan: a square die, signals up to M9, 8 chains

set sram_master fakeram_256x64
set die_aspect 1.0
set target_utilization 0.70
set sram_halo 2.0
set pin_channel 4.0
set pin_layers_east_west {M2 M4}
set signal_layers M2-M9
set clock_layers M4-M9
set power_only_layers {M9}
set scan_chains 8
set ring_chain 7
