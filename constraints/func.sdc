# Chiloe-RXP functional mode (ps, fF)

# Periods and port budgets: the base's values unless a grade or revision sets
# them before reading this file.
if {![info exists core_period]} { set core_period 1000 }
if {![info exists ring_period]} { set ring_period 5000 }
if {![info exists mac_input_budget]} { set mac_input_budget 400 }
if {![info exists data_output_budget]} { set data_output_budget 400 }
if {![info exists ready_input_budget]} { set ready_input_budget 400 }
if {![info exists scan_port_budget]} { set scan_port_budget 400 }

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan shift is off in this mode, so every scan flop takes its functional D input
# and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# MAC receive, west edge
set mac_in [get_ports {mac_tvalid mac_tdata[*] mac_tkeep[*] mac_tlast mac_terr}]
set_input_delay {*}$core_edge -max $mac_input_budget $mac_in
set_input_delay {*}$core_edge -min 0 $mac_in

# Packet buffer, east edge
set pb_out [get_ports {pb_tvalid pb_tdata[*] pb_tkeep[*] pb_tlast pb_terr}]
set_output_delay {*}$core_edge -max $data_output_budget $pb_out
set_output_delay {*}$core_edge -min 0 $pb_out

# Descriptor, east edge
set_output_delay {*}$core_edge -max $data_output_budget [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core_edge -max $ready_input_budget [get_ports desc_ready]
set_input_delay {*}$core_edge -min 0 [get_ports desc_ready]

# Register ring, south edge
set_input_delay {*}$ring_edge -max 2000 [get_ports {ring_in_valid ring_in_first ring_in_data[*]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {ring_in_valid ring_in_first ring_in_data[*]}]
set_output_delay {*}$ring_edge -max 2000 [get_ports {ring_out_valid ring_out_first ring_out_data[*]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {ring_out_valid ring_out_first ring_out_data[*]}]

# Scan, south edge: chains 0 to 14 on clk, chain 15 on ring_clk
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_edge -max $scan_port_budget $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max $scan_port_budget $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$ring_edge -max 2000 [get_ports scan_in[15]]
set_input_delay {*}$ring_edge -min 0 [get_ports scan_in[15]]
set_output_delay {*}$ring_edge -max 2000 [get_ports scan_out[15]]
set_output_delay {*}$ring_edge -min 0 [get_ports scan_out[15]]

# Resets
# rst_n and ring_rst_n are asynchronous, so their delay counts from the pin and the
# bound below covers the whole path to the synchronizers.
set_input_delay {*}$core_edge -max 0 [get_ports {rst_n ring_rst_n}]
set_input_delay {*}$core_edge -min 0 [get_ports {rst_n ring_rst_n}]
# Both resets reach only the clear pins of their two-flop synchronizers. The bound
# brings assertion to both stages within a core cycle; release is retimed by the
# synchronizer itself.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Assertion has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring node to register block: the four-phase request enters a two-flop
# synchronizer, and the address and write data beside it are held until the core
# acknowledges. One core period bounds the skew between the request and its data.
set_max_delay $core_period -ignore_clock_latency -from [get_pins u_ring_node.*/CLK] -to [get_pins u_registers.*/D]
# The data are held from before the request rises until the acknowledge returns,
# so the core never samples them while they change.
set_false_path -hold -from [get_pins u_ring_node.*/CLK] -to [get_pins u_registers.*/D]

# Register block to ring node: the acknowledge and the core-active flag enter
# two-flop synchronizers, and the response status and read data are held beside
# them until the ring node drops its request.
set_max_delay $core_period -ignore_clock_latency -from [get_pins u_registers.*/CLK] -to [get_pins u_ring_node.*/D]
# The response is held from before the acknowledge rises until the request falls,
# so the ring node never samples it while it changes.
set_false_path -hold -from [get_pins u_registers.*/CLK] -to [get_pins u_ring_node.*/D]
