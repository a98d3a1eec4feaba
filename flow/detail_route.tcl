# Detailed routing, filler and the routed netlist

source [file join [file dirname [info script]] setup.tcl]
load_stage 8_global_route

set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# Routing
detailed_route -output_drc $reports/9_route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# Markers that the router leaves
# A cell at a marker moves by the fewest sites along its row that are free, and
# every net on its pins, with the nets at the marker, loses its wires and is
# routed again from the global routes, up to three times. The end-of-line
# keep-outs left at the pins of a flip-flop beside the smallest cells do not
# clear by routing again alone.
proc marker_sources {report} {
  set names {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {![regexp {^\s*srcs: (.*)$} $line -> sources]} continue
    foreach source $sources { lappend names [string map {\\ ""} $source] }
  }
  close $file
  lsort -unique $names
}

proc free_shift {inst} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set core [$block getCoreArea]
  set neighbours {}
  foreach other [$block getInsts] {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} continue
    if {[$other_box xMax] < [$box xMin] - 4 * $site || [$other_box xMin] > [$box xMax] + 4 * $site} continue
    lappend neighbours [list [$other_box xMin] [$other_box xMax]]
  }
  foreach shift {1 -1 2 -2 3 -3 4 -4} {
    set left [expr {[$box xMin] + $shift * $site}]
    set right [expr {[$box xMax] + $shift * $site}]
    if {$left < [$core xMin] || $right > [$core xMax]} continue
    set free 1
    foreach span $neighbours {
      if {[lindex $span 0] < $right && [lindex $span 1] > $left} { set free 0; break }
    }
    if {$free} { return [expr {$shift * $site}] }
  }
  return ""
}

set block [ord::get_db_block]
for {set round 1} {$round <= 3} {incr round} {
  set sources [marker_sources $reports/9_route_drc.rpt]
  if {![llength $sources]} break
  set nets {}
  set moved 0
  global_route -start_incremental
  foreach source $sources {
    lassign [split $source :] kind name
    if {$kind eq "net"} {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets $name $net }
      continue
    }
    set inst [$block findInst $name]
    if {$kind ne "inst" || $inst eq "NULL" || [$inst getPlacementStatus] eq "FIXED"} continue
    set shift [free_shift $inst]
    if {$shift ne ""} {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $shift}] $y
      incr moved
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "route repair: round $round, $moved cells moved, [dict size $nets] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $reports/9_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
}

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
