# Hand-off views of one revision: LEF and netlist, or one corner's Liberty

source [file join [file dirname [info script]] settings.tcl]

set platform $::env(PLATFORM_DIR)
set top $::env(FLOW_TOP)
set out $::env(HANDOFF_OUT)
set corner $::env(HANDOFF_CORNER)
set_thread_count $::env(FLOW_THREADS)
file mkdir $out

# One corner a session: with several loaded, a timing view can take another
# corner's clock-to-output delays.
if {$corner ne "none"} {
  foreach flavor $::env(FLOW_VT) {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2*.lib.gz]] 0]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  }
  read_liberty $platform/lib/NLDM/$sram_master.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $::env(FLOW_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $flavor]_1x_220121a.lef
}
read_lef $platform/lef/$sram_master.lef
read_db $::env(HANDOFF_LAYOUT).odb

# Abstract and netlist
if {$corner eq "none"} {
  write_abstract_lef -bloat_occupied_layers $out/$top.lef
  write_verilog $out/$top.v
  exit
}

# Timing view of this corner, from the revision's SDC without its driving cells,
# since a driving cell on the clock port would count into every arc of the view.
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
# Sign-off's own extraction of this corner, so that the view times as sign-off did
read_spef $::env(HANDOFF_SPEF)
set view $out/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner $view

# Clock tree tables with derates
# The model gives its min and max clock tree paths without the derates that its
# arcs carry, so a port budget counted from them can read better than sign-off,
# which counts from a register's derated arrival. Each table is written again
# from the earliest early and the latest late arrival at the clock's sinks,
# derates included, at every clock slew of its index, rounded outwards. The
# known-bad case of the hand-off timing keeps the tables as written.
# The arcs themselves still differ from sign-off by up to about 1 ps at a port
# (the outside driver sees the pin's lumped load, not the routed port net, and
# the tables interpolate), and on the compact layout 19 ring inputs read up to
# 0.9 ps better with the derates alone. Each table therefore also takes a
# margin outwards, so that the views stay pessimistic at every port.
set latency_margin 2.0
if {[info exists ::env(HANDOFF_TREE_TABLES)] && $::env(HANDOFF_TREE_TABLES) eq "written"} { exit }
set stream [open $view]
set text [read $stream]
close $stream

proc sink_latency {clock} {
  with_output_to_variable report { report_clock_latency -clock $clock -digits 4 }
  set found {}
  foreach edge {rise fall} {
    set at [string first "$edge -> $edge" $report]
    if {$at < 0 || ![regexp -line {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency$} [string range $report $at end] -> early late]} {
      error "handoff: can't read the $edge latency of $clock"
    }
    dict set found $edge [list $early $late]
  }
  return $found
}

# Start and end of the quoted values of one table in a pin's group
proc table_values {group bound edge} {
  set at [string first "timing_type : ${bound}_clock_tree_path;" $group]
  if {$at >= 0} { set at [string first "cell_$edge\(" $group $at] }
  if {$at >= 0} { set at [string first "values(\"" $group $at] }
  if {$at < 0} { return {} }
  set first [expr {$at + 8}]
  list $first [expr {[string first \" $group $first] - 1}]
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [get_full_name [get_property $clock sources]]
  set start [string first "    pin(\"$port\") \{" $text]
  if {$start < 0} { error "handoff: no pin $port in $view" }
  set end [string first "\n    pin(" $text [expr {$start + 1}]]
  if {$end < 0} { set end [string length $text] }
  set group [string range $text $start $end]

  set indexes {}
  foreach bound {min max} {
    if {![regexp "timing_type : ${bound}_clock_tree_path;\\s*cell_rise\\((\\w+)\\)" $group -> template]
        || ![regexp "lu_table_template\\($template\\)\[^;\]*variable_1 : input_net_transition;\\s*index_1\\(\"(\[^\"\]*)\"\\);" \
          $text -> slews]} {
      error "handoff: no $bound clock tree path table on $port in $view"
    }
    lappend indexes $slews
  }
  if {[lindex $indexes 0] ne [lindex $indexes 1]} { error "handoff: $port has two slew indexes in $view" }
  set slews [split [lindex $indexes 0] ,]

  array unset restated
  foreach slew $slews {
    set_input_transition $slew [get_ports $port]
    dict for {edge times} [sink_latency $name] {
      lassign $times early late
      lappend restated(min,$edge) [format %.2f [expr {floor(($early - $latency_margin) * 100) / 100}]]
      lappend restated(max,$edge) [format %.2f [expr {ceil(($late + $latency_margin) * 100) / 100}]]
    }
  }

  foreach bound {min max} {
    foreach edge {rise fall} {
      set span [table_values $group $bound $edge]
      if {![llength $span]} { error "handoff: no $bound $edge table on $port in $view" }
      set written [split [string range $group {*}$span] ,]
      if {[llength $written] != [llength $slews]} { error "handoff: $bound $edge table on $port has another size" }
      set group [string replace $group {*}$span [join $restated($bound,$edge) ,]]
      puts "handoff: $port $bound clock tree $edge at [lindex $slews 0] ps slew,\
        [lindex $written 0] ps as written, [lindex $restated($bound,$edge) 0] ps with derates and margin"
    }
  }
  set text [string replace $text $start $end $group]
}

set stream [open $view w]
puts -nonewline $stream $text
close $stream
