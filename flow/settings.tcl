# Chiloe-RXP layout settings, by stage

# Libraries
set sram_master fakeram_256x64
set tap_master TAPCELL_ASAP7_75t_R
set site_name asap7sc7p5t

# Floorplan
# The outline frozen with the RTL at 4c9bb77, whatever area a later synthesis gives
set die_width 142.56
set die_aspect 1.5
set target_utilization 0.50
set placement_allowance 0.04
set core_margin 1.08
set sram_halo 2.0
set pin_channel 8.0
set sram_pair_gap 1.08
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
# 0.74 since release 1.4 (0.62 before): with the smaller cells the logic packs
# tighter, and its wires are 10% shorter at sign-off
set placement_density 0.74

# Spare cells: an island in every bin of the core with enough logic cells, a
# second over the parser, frame sums and descriptor, none in the SRAM field.
# Combinational spares take the flavor of the bulk of the logic, flip-flops
# regular Vt as every register. The check holds the island count and the
# largest Manhattan distance (um) from a logic cell to a spare of each kind,
# apart for the cells in the SRAM field.
set spare_bin 18.9
set spare_min_cells 40
set spare_dense_units {u_parser u_beat_sum u_descriptor}
set spare_island {INVx2 2 BUFx2 2 NAND2x1 2 NOR2x1 2 AOI22x1 1 OAI22x1 1 XOR2x1 1 AO22x1 1 DFFHQNx1 2}
set spare_tie TIELOx1
set spare_flavor R
set spare_flop_flavor R
set spare_islands_min 80
set spare_distance_limit 55
set spare_field_distance_limit 85

# Clock tree
set sram_clock_pin clk
set sram_clock_buffer BUFx6f_ASAP7_75t_L
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_cluster_size 24
set clock_cluster_diameter 30
set clock_ndr none
set clock_max_skew 30

# Repair after the tree
# The hold margin and the input ports' guard come from the flow's hold slack
# against sign-off's at FF, endpoint by endpoint: at the endpoints that the
# repair pads, sign-off reads up to 7 ps less than the flow, and at the input
# ports about 5 ps less besides, since the flow estimates the wire behind a
# port buffer at twice its extracted load. Release 1.3 kept 15 ps, and 25 ps
# more at the ports.
set setup_margin 10
set hold_margin 10
set hold_uncertainty 8
set port_hold_margin 6
# The kit's hold cells, for the hold repair only: a delay for less area and
# power than a chain of buffers
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Power recovery after setup repair, on the tree and on the global routes:
# the share of the paths with slack that give it to smaller cells or higher Vt
set recover_power_share 100
# Super-low-Vt recovery (the fast grade): a cell of that flavor whose worst
# path keeps at least this much setup slack (ps) at SS takes low Vt; empty is off
set vt_recovery_slack ""
set hold_free_ports {scan_en rst_n ring_rst_n}
set held_ports {scan_en}
set slew_margin 15

# Global routing: a share of every layer kept back for the detailed router
set route_adjustment 0.25

# Detailed routing and filler
set route_iterations 64
set filler_masters {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# ECO revision what-if: port budgets and the descriptor pins on the north edge
set eco_mac_input_budget 500
set eco_data_output_budget 550
set eco_ready_input_budget 550
set eco_north_span 40.0
set eco_north_layers {M5}
set eco_setup_margin 5

# Compact derivative: its own settings over these
if {[info exists ::env(FLOW_OUTLINE)] && $::env(FLOW_OUTLINE) eq "compact"} {
  source [file join [file dirname [info script]] compact.tcl]
}

# 1.2 GHz speed grade: its own settings over these
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) eq "fast"} {
  source [file join [file dirname [info script]] fast.tcl]
}
