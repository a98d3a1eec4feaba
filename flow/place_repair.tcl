# Placement repair and detailed placement

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] spares.tcl]
load_stage 5_scan_stitch

# Port buffers
buffer_ports -inputs -outputs

# Spare cells, placed with the logic and the port buffers and then fixed
set spares [insert_spares]

estimate_parasitics -placement
report_design_area

# Repair
repair_design
repair_timing -setup
detailed_placement
fix_spares $spares
check_placement -verbose

# Reports
estimate_parasitics -placement
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/6_place_setup.txt
report_checks -path_delay max -corner ss -group_path_count 200 -format end -digits 1 > $reports/6_place_endpoints.txt
report_checks -path_delay min -corner ff -group_path_count 20 -format end -digits 1 > $reports/6_place_hold.txt
report_cell_usage -verbose > $reports/6_place_cells.txt

save_stage 6_place
write_verilog $::env(FLOW_BUILD)/6_place.v
