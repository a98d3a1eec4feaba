# ECO revision on the routed base: descriptor pins north, larger port budgets

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] north_pins.tcl]

# The SDC reads these before its own defaults
set ::mac_input_budget $eco_mac_input_budget
set ::data_output_budget $eco_data_output_budget
set ::ready_input_budget $eco_ready_input_budget
load_stage 9_route

set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# Start state of every cell but fill, to find what the ECO touched
remove_fillers
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
puts "eco: [dict size $start] instances at the start"

# Descriptor pins to the north edge
set moved [move_descriptor_pins_north]
puts "eco: [llength $moved] descriptor pins on the north edge"

read_constraints_on_wires -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/eco_moved_setup.txt

# Repair at the new budgets
# Setup repair may size, buffer and take buffers out, which lets it drop the
# hold buffers that the base put on the port paths. It works a few cells at a
# time and keeps every threshold voltage, since the ECO may touch only 3% of
# the instances. Hold is then repaired with the base's margins, the input-port
# guard included, at the ends that miss them and nowhere else.
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -sequence {unbuffer buffer} -skip_vt_swap -skip_gate_cloning -skip_remap -skip_cell_moves
guard_port_hold
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves

# Only new and resized cells are placed again
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} continue
  if {[lindex [dict get $start $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }

# Wires of every net on a new, resized or moved cell are routed again
set rerouted {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $start $name] && [dict get $start $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    dict set rerouted [$net getName] $net
  }
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

# Count of what the ECO changed
set added 0
set changed 0
set removed 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set kept $name 1
  if {![dict exists $start $name]} {
    incr added
  } elseif {[dict get $start $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    incr changed
  }
}
dict for {name state} $start {
  if {![dict exists $kept $name]} { incr removed }
}
set share [expr {100.0 * ($added + $changed + $removed) / [dict size $start]}]
puts [format "eco: %d cells added, %d resized or moved, %d removed, %.2f%% of %d; %d nets routed again" \
  $added $changed $removed $share [dict size $start] [dict size $rerouted]]

# Routing and filler
detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
check_antennas -report_file $reports/eco_antenna.txt
filler_placement $filler_masters
global_connect
check_placement -verbose

# Reports
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/eco_route_setup.txt
report_checks -path_delay min -corner ff -group_path_count 20 -format end -digits 1 > $reports/eco_route_hold.txt
report_checks -path_delay max -corner ss -through [get_ports {desc_* mac_* pb_*}] -group_path_count 5 \
  -format full_clock_expanded -digits 1 > $reports/eco_route_ports.txt

save_stage eco_route
write_verilog $::env(FLOW_BUILD)/eco_route.v
