# Worst setup path of each path class of the plan on one stage's database, with
# the threshold flavors of the cells on it. Wires are estimated from placement
# up to the clock tree, from global routing after it, and taken from a SPEF
# where PATH_CLASSES_SPEF names one (a sign-off run's extraction). Writes
# PATH_CLASSES_OUT (tab-separated) and prints one line a class.

source [file join [file dirname [info script]] setup.tcl]

set stage $::env(PATH_CLASSES_STAGE)
load_stage $stage
if {[info exists ::env(PATH_CLASSES_SPEF)] && $::env(PATH_CLASSES_SPEF) ne ""} {
  read_spef $::env(PATH_CLASSES_SPEF)
  set wires "extracted ($::env(PATH_CLASSES_SPEF))"
} elseif {[scan $stage %d] >= 8} {
  estimate_parasitics -global_routing
  set wires "estimated from global routing"
} else {
  estimate_parasitics -placement
  set wires "estimated from placement"
}

set srams [get_cells -hierarchical -filter "ref_name == $sram_master" *]
if {[llength $srams] != 8} { error "path classes: [llength $srams] SRAMs, not 8" }

# Class, then the arguments that select its paths
set classes [list \
  beat_sum_compress [list -to [get_cells u_beat_sum.s1_*]] \
  beat_sum_second   [list -to [get_cells {u_beat_sum.running* u_beat_sum.length* u_beat_sum.oversize* u_beat_sum.mac_error*}]] \
  beat_sum_loop     [list -from [get_cells u_beat_sum.running*] -to [get_cells u_beat_sum.running*]] \
  beat_sum_length   [list -from [get_cells u_beat_sum.length*] -to [get_cells u_beat_sum.length*]] \
  beat_sum_fold     [list -to [get_cells u_beat_sum.frame_sum*]] \
  parser_sums       [list -to [get_cells u_parser.u_sums.*]] \
  parser_other      [list -to [get_cells {u_parser.u_outer.* u_parser.u_inner.* u_parser.u_ip* u_parser.u_delay*}]] \
  checksum_finish   [list -to [get_cells {u_descriptor.u_outer_checksum.* u_descriptor.u_inner_checksum.*}]] \
  sram_read         [list -from $srams] \
  sram_inputs       [list -to $srams] \
  mac_data          [list -from [get_ports {mac_tdata[*] mac_tkeep[*] mac_tlast mac_terr}]] \
  mac_valid         [list -from [get_ports mac_tvalid]] \
  desc_ready        [list -from [get_ports desc_ready]] \
  data_outputs      [list -to [get_ports {pb_* desc_valid desc_data[*]}]] \
  core_any          [list -from [get_clocks clk] -to [get_clocks clk]] \
]

proc flavor_of {master} {
  if {[string match *_ASAP7_75t_SL $master]} { return SL }
  if {[string match *_ASAP7_75t_L $master]} { return L }
  if {[string match *_ASAP7_75t_R $master]} { return R }
  return other
}

set out [open $::env(PATH_CLASSES_OUT) w]
puts $out [join {stage class slack_ps cells R L SL other startpoint endpoint} \t]
puts "path classes: $stage, wires $wires"
foreach {class selection} $classes {
  if {[lsearch -exact $selection {}] >= 0} { error "path classes: $class selects no cells" }
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 {*}$selection]
  if {![llength $paths]} { error "path classes: no path in class $class" }
  set path [lindex $paths 0]
  set count [dict create R 0 L 0 SL 0 other 0]
  set seen {}
  foreach pin [get_property $path points] {
    set pin [get_property $pin pin]
    if {[get_property $pin is_port]} continue
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {$name in $seen} continue
    lappend seen $name
    dict incr count [flavor_of [get_property $cell ref_name]]
  }
  set slack [expr {[get_property $path slack]}]
  set row [list $stage $class [format %.1f $slack] [llength $seen] \
    [dict get $count R] [dict get $count L] [dict get $count SL] [dict get $count other] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts $out [join $row \t]
  puts [format "path classes: %-18s %8.1f ps  %3d cells (R %d, L %d, SL %d)  %s -> %s" $class $slack [llength $seen] \
    [dict get $count R] [dict get $count L] [dict get $count SL] [lindex $row 8] [lindex $row 9]]
}
close $out
