# Detailed routing, filler and the routed netlist

source [file join [file dirname [info script]] setup.tcl]
load_stage 8_global_route

set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# Routing
detailed_route -output_drc $reports/9_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $reports/9_antenna.txt

# Filler
# Fill goes in after routing and holds no decap, because decap's M1 can break spacing
# to the wires beside it. The taps stay where the floorplan put them.
filler_placement $filler_masters
global_connect
check_placement -verbose

# Reports
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/9_route_setup.txt
report_checks -path_delay min -corner ff -group_path_count 20 -format end -digits 1 > $reports/9_route_hold.txt

save_stage 9_route
write_verilog $::env(FLOW_BUILD)/9_route.v
