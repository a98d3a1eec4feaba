# Clock and ports of the late-clock case (ps, fF)
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay -clock clk 100 [get_ports d]
set_output_delay -clock clk 100 [get_ports {q_early q_late}]
set_load 4 [all_outputs]
