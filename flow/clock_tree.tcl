# Clock tree, then timing repair on the propagated clocks

source [file join [file dirname [info script]] setup.tcl]
load_stage 6_place

set block [ord::get_db_block]
estimate_parasitics -placement

# SRAM clock pins
# The tree builder would balance the SRAMs on a macro tree of their own, clocked well
# ahead of the registers beside them. They come off the net here and go back on the
# register tree once it stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set pin [$inst findITerm $sram_clock_pin]
  lappend sram_clocks [list $inst [[$pin getNet] getName]]
  $pin disconnect
}

# Core and ring trees
set_cts_config -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -apply_ndr $clock_ndr
clock_tree_synthesis -max_skew $clock_max_skew

# SRAMs on the register tree
# Each SRAM gets a buffer of its own beside its clock pin, fed from the net that feeds
# the nearest leaf buffer of its gate group. It then sits at the depth of the
# registers around it, and its 25 fF pin doesn't slow a shared leaf.
proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}
proc leaf_buffers {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set driver [$net getFirstOutput]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|INV|ICG)} $master_name]} {
        set out [[$iterm getInst] getFirstOutput]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      } elseif {[regexp {^(SDF|DFF)} $master_name] && $driver ne "NULL"} {
        lappend leaves [$driver getInst]
        break
      }
    }
  }
  lsort -unique $leaves
}
set sram_number 0
foreach entry $sram_clocks {
  lassign $entry inst root_name
  set pin [$inst findITerm $sram_clock_pin]
  lassign [pin_location $pin] pin_x pin_y
  set best ""
  set best_distance inf
  foreach leaf [leaf_buffers [$block findNet $root_name]] {
    lassign [pin_location [$leaf getFirstOutput]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no leaf buffer of $root_name for [$inst getName]" }
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal]} { set feed [$iterm getNet] }
  }
  $pin connect $feed
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $sram_clock_pin"] \
    -buffer_name sram_clock_$sram_number -net_name sram_clock_$sram_number -location [list [microns $pin_x] [microns $pin_y]]
  puts [format "clock tree: %s fed from %s beside leaf %s, %.1f um away" [$inst getName] [$feed getName] [$best getName] [microns $best_distance]]
  incr sram_number
}
global_connect

# Ring clock
# A clock with few registers can be left without a tree, which sign-off fails. A buffer
# after the port then gives it one.
set ring_net [[$block findBTerm ring_clk] getNet]
set ring_buffered 0
foreach iterm [$ring_net getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { set ring_buffered 1 }
}
if {!$ring_buffered} {
  insert_buffer -net [$ring_net getName] -buffer_cell $clock_root_buffer -buffer_name ring_clock_root -net_name ring_clock_root
  puts "clock tree: ring_clk had no tree, root buffer added"
}

# Port delays follow the tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_constraints_on_wires -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair on the propagated clocks: setup at SS, hold at FF
repair_all_nets
repair_timing -setup -setup_margin $setup_margin
recover_power
repair_hold
detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
report_cts -out_file $reports/7_cts_tree.txt
report_clock_skew > $reports/7_cts_skew.txt
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/7_cts_setup.txt
report_checks -path_delay min -corner ff -group_path_count 20 -format end -digits 1 > $reports/7_cts_hold.txt

save_stage 7_cts
