# What-if timing of the routed base at the ECO revision's port budgets, tree frozen

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] north_pins.tcl]

load_stage 9_route

set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
set block [ord::get_db_block]
set mac_in [get_ports {mac_tvalid mac_tdata[*] mac_tkeep[*] mac_tlast mac_terr}]
set pb_out [get_ports {pb_tvalid pb_tdata[*] pb_tkeep[*] pb_tlast pb_terr}]
set desc_out [get_ports {desc_valid desc_data[*]}]
set desc_in [get_ports desc_ready]

proc port_report {label} {
  global mac_in pb_out desc_out desc_in reports
  puts "eco what-if, $label"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  foreach {group from to} [list mac $mac_in {} pb {} $pb_out desc_out {} $desc_out desc_ready $desc_in {}] {
    set arguments [list -path_delay max -corner ss -format end -group_path_count 1 -digits 1]
    if {$from ne ""} { lappend arguments -from $from }
    if {$to ne ""} { lappend arguments -to $to }
    with_output_to_variable text [list report_checks {*}$arguments]
    foreach line [split $text "\n"] {
      if {[regexp {\(VIOLATED\)|\(MET\)} $line]} { puts "  $group: [string trim $line]" }
    }
  }
  report_checks -path_delay max -corner ss -through [concat $desc_out $desc_in $mac_in $pb_out] \
    -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/eco_what_if_[string map {" " _} $label].txt
}

# Plan budgets, then the ECO revision's, with the pins where they are
estimate_parasitics -global_routing
port_report "plan budgets"

set ::mac_input_budget $eco_mac_input_budget
set ::data_output_budget $eco_data_output_budget
set ::ready_input_budget $eco_ready_input_budget
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
port_report "eco budgets"

# Descriptor pins on the north edge
# Each desc_* pin goes straight up to the north edge above the unit, in the same
# order, and only its net is routed again. The routed base itself stays as it was.
move_descriptor_pins_north
estimate_parasitics -global_routing
port_report "eco budgets descriptor pins north"
