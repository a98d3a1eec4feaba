# Global routing, repair on the routes, antenna check

source [file join [file dirname [info script]] setup.tcl]
load_stage 7_cts

set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# Routes
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $reports/8_congestion.rpt -allow_congestion -verbose
read_constraints_on_wires -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on the routes
global_route -start_incremental
repair_all_nets
repair_timing -setup -setup_margin $setup_margin
recover_power
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $reports/8_congestion_repaired.rpt

# Antennas
check_antennas -report_file $reports/8_antenna.txt

# Reports
estimate_parasitics -global_routing
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_clock_skew
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/8_global_route_setup.txt
report_checks -path_delay max -corner ss -group_path_count 200 -format end -digits 1 > $reports/8_global_route_endpoints.txt
report_checks -path_delay min -corner ff -group_path_count 20 -format end -digits 1 > $reports/8_global_route_hold.txt

save_stage 8_global_route
