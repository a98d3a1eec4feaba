# Checks on the placed design in one mode

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FLOW_BUILD)/6_place.odb
set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

# Queries that match nothing
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command checked_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [checked_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} { lappend ::unmatched "COMMAND $args" }
    return $found
  }]
}
read_sdc $::env(CHECK_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename checked_$command $command
}
foreach query $unmatched { fail "[file tail $::env(CHECK_SDC)]: $query matches nothing" }
source $platform/setRC.tcl
estimate_parasitics -placement

# Untimed endpoints and inputs
# The spare flip-flops have their clock pin tied low until a metal fix uses
# them, so their clock pins are the only unclocked ones allowed. The count
# line is dropped only when every pin under it is a spare's.
with_output_to_variable untimed { check_setup -verbose -unconstrained_endpoints -no_input_delay -no_clock -loops -multiple_clock }
set spare_clocks 0
set pending {}
foreach line [split [string trim $untimed] "\n"] {
  if {$line eq ""} continue
  if {[regexp {^\s*spare_\d+_dffhqnx1_\d+/CLK$} $line]} {
    incr spare_clocks
    continue
  }
  if {[regexp {There are (\d+) unclocked register/latch pins} $line -> count]} {
    set pending [list $count $line]
    continue
  }
  fail "check_setup: $line"
}
if {$pending ne "" && [lindex $pending 0] != $spare_clocks} { fail "check_setup: [lindex $pending 1]" }
puts "checks: $spare_clocks spare flip-flop clock pins tied low, unclocked until a fix uses them"

# Macro placement
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [lindex [$block getRows] 0]
set site_width [[$site getSite] getWidth]
set row_height [[$site getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "$name is not fixed ([$inst getPlacementStatus])" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    fail "$name is off the site and row grid"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} { fail "$name has orientation [$inst getOrient]" }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "[$first getName] overlaps [$second getName]"
    }
  }
}
if {[catch {check_placement -verbose} message]} { fail "check_placement: $message" }

# Supply connections
set open 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    if {[$pin getNet] eq "NULL"} {
      if {[incr open] <= 20} { fail "[$inst getName]/[[$pin getMTerm] getName] is not connected" }
    }
  }
}
if {$open > 20} { fail "[expr {$open - 20}] more supply pins are not connected" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { fail "check_power_grid $net: $message" }
}

if {[llength $failures]} {
  puts "checks: [llength $failures] failures in [file tail $::env(CHECK_SDC)]"
  exit 1
}
puts "checks: clean in [file tail $::env(CHECK_SDC)]"
