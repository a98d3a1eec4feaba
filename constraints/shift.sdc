# Chiloe-RXP scan shift mode (ps, fF)

# Core period of the functional mode, which bounds the crossings here too
if {![info exists core_period]} { set core_period 1000 }

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift mode holds scan_en high, which selects the scan input of every flop and
# forces every clock gate open through its test enable.
set_case_analysis 1 [get_ports scan_en]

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

# Every port at 40% of its clock's period
set core_in [get_ports {mac_* desc_ready scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
  scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_out [get_ports {pb_* desc_valid desc_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set ring_in [get_ports {ring_in_* scan_in[15]}]
set ring_out [get_ports {ring_out_* scan_out[15]}]
set_input_delay {*}$core_edge -max 4000 $core_in
set_input_delay {*}$core_edge -min 0 $core_in
set_output_delay {*}$core_edge -max 4000 $core_out
set_output_delay {*}$core_edge -min 0 $core_out
set_input_delay {*}$ring_edge -max 4000 $ring_in
set_input_delay {*}$ring_edge -min 0 $ring_in
set_output_delay {*}$ring_edge -max 4000 $ring_out
set_output_delay {*}$ring_edge -min 0 $ring_out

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
