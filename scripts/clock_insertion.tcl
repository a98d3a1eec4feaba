# Clock insertion delay at SS (or INSERTION_CORNER) to every register and SRAM clock
# pin, and the spread of the port registers' arrivals, against the project's limit

set platform $::env(PLATFORM_DIR)
set limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 350.0}]
set budget [expr {[info exists ::env(INSERTION_BUDGET)] ? $::env(INSERTION_BUDGET) : 300.0}]
set flavors [expr {[info exists ::env(FLOW_VT)] ? $::env(FLOW_VT) : "RVT LVT SLVT"}]
set skipped_ports [expr {[info exists ::env(INSERTION_SKIP_PORTS)] ? $::env(INSERTION_SKIP_PORTS) : ""}]
set failures 0
proc fail {message} {
  puts "clock_insertion: FAIL: $message"
  incr ::failures
}

# One corner, the slow one unless another is named
set corner [expr {[info exists ::env(INSERTION_CORNER)] ? $::env(INSERTION_CORNER) : "SS"}]
if {$corner ni {SS TT FF}} { error "clock_insertion: no corner $corner" }
puts "clock_insertion: corner $corner"
foreach flavor $flavors {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2*.lib.gz]] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# Design: a routed database, or a netlist with no wires
if {[info exists ::env(INSERTION_DB)]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor $flavors {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $flavor]_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  read_db $::env(INSERTION_DB)
} else {
  read_verilog $::env(INSERTION_NETLIST)
  link_design $::env(INSERTION_TOP)
}

# The SDC is read as after the tree, so that port delays count from the mean arrival.
set ::clock_tree_built 1
read_sdc $::env(INSERTION_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(INSERTION_SPEF)]} {
  read_spef $::env(INSERTION_SPEF)
} elseif {[info exists ::env(INSERTION_DB)]} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -global_routing
}

# Latest arrival of the rising edge at each clock pin, derates included
proc arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      lappend found [list $clock $early $late]
    }
  }
  return $found
}

set pins [all_registers -clock_pins]
if {![llength $pins]} { fail "no register clock pins" }
array set arrivals {}
set tied_spares 0
foreach pin $pins {
  set name [get_full_name $pin]
  set found [arrival $pin]
  # A spare flip-flop that no fix uses has its clock pin on its island's
  # tie-low net, so it has no edge and is left out
  if {![llength $found] && [string match spare_* $name]
      && [string match spare_*_tie_low [get_full_name [get_nets -of_objects $pin]]]} {
    incr tied_spares
    continue
  }
  if {![llength $found]} {
    fail "$name has no rising clock edge"
    continue
  }
  foreach entry $found {
    lassign $entry clock early late
    lappend arrivals($clock) [list $name $early $late]
  }
}

puts "clock_insertion: $tied_spares spare flip-flops with the clock tied low left out"

# Registers on port paths
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni $skipped_ports} { lappend data_inputs $port }
}
set port_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  if {[get_property $pin direction] eq "input"} { lappend port_registers [get_full_name [get_cells -of_objects $pin]] }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[get_property $pin direction] eq "input"} { lappend port_registers [get_full_name [get_cells -of_objects $pin]] }
}
set port_registers [lsort -unique $port_registers]

# Figures by clock
set figures {}
foreach clock [lsort [array names arrivals]] {
  set rows $arrivals($clock)
  set latest [lindex [lsort -real -index 2 $rows] end]
  set earliest [lindex [lsort -real -index 2 $rows] 0]
  set total 0.0
  foreach row $rows { set total [expr {$total + [lindex $row 2]}] }
  set mean [expr {$total / [llength $rows]}]
  puts [format "clock_insertion: %s, %d pins, latest %.1f ps at %s, earliest %.1f ps, mean %.1f ps" \
    $clock [llength $rows] [lindex $latest 2] [lindex $latest 0] [lindex $earliest 2] $mean]
  set over 0
  foreach row $rows {
    if {[lindex $row 2] > $limit} {
      if {[incr over] <= 10} { fail [format "%s: %.1f ps at %s, over %.0f ps" $clock [lindex $row 2] [lindex $row 0] $limit] }
    }
  }
  if {$over > 10} { fail "$clock: [expr {$over - 10}] more pins over $limit ps" }
  if {[lindex $latest 2] > $budget && [lindex $latest 2] <= $limit} {
    puts [format "clock_insertion: %s: %.1f ps is within the limit but over the plan's budget of %.0f ps" $clock [lindex $latest 2] $budget]
  }

  # Spread of the port registers, midway between early and late as the port budgets count it
  set middles {}
  foreach row $rows {
    if {[string range [lindex $row 0] 0 [string last / [lindex $row 0]]-1] in $port_registers} {
      lappend middles [expr {([lindex $row 1] + [lindex $row 2]) / 2}]
    }
  }
  set spread ""
  if {[llength $middles]} {
    set middles [lsort -real $middles]
    set spread [expr {[lindex $middles end] - [lindex $middles 0]}]
    puts [format "clock_insertion: %s, %d port registers, arrivals %.1f to %.1f ps, spread %.1f ps" \
      $clock [llength $middles] [lindex $middles 0] [lindex $middles end] $spread]
  }
  set suffix [expr {$corner eq "SS" ? "" : "_$corner"}]
  dict set figures insertion_${clock}${suffix}_ps [format %.1f [lindex $latest 2]]
  dict set figures insertion_${clock}${suffix}_mean_ps [format %.1f $mean]
  if {$spread ne ""} { dict set figures port_spread_${clock}${suffix}_ps [format %.1f $spread] }
}

# Figures for the record, one row set for each revision
if {[info exists ::env(INSERTION_FIGURES)]} {
  set revision [expr {[info exists ::env(INSERTION_REVISION)] ? $::env(INSERTION_REVISION) : "base"}]
  set script [file join [file dirname [info script]] figures.py]
  dict for {name value} $figures {
    set verdict pass
    set bound ""
    if {[string match insertion_*_ps $name] && ![string match *_mean_ps $name]} {
      set bound [format %.0f $limit]
      if {$value > $limit} { set verdict fail }
    }
    exec python3 $script $::env(INSERTION_FIGURES) $revision $name $value $bound $verdict
  }
}

if {$failures} {
  puts "clock_insertion: $failures failures"
  exit 1
}
puts "clock_insertion: every clock pin within $limit ps"
