# The flow's own view of hold at FF on one stage: the slack of every endpoint,
# the clock arrival of every register and of the port delays' reference, and
# the delay of every hold buffer, as tab-separated lines for
# scripts/power_breakdown.py. The stage is timed as the flow times it, with
# both corners in one session and wires estimated from the global routes, or
# from placement before them. The repair's own guard and margin are not added.
#   HOLD_STAGE (default 8_global_route), HOLD_OUT (the table)

source [file join [file dirname [info script]] .. flow setup.tcl]
set stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "8_global_route"}]
load_stage $stage
read_constraints_on_wires [expr {[scan $stage %d] >= 8 ? "-global_routing" : "-placement"}]
set out [open $::env(HOLD_OUT) w]
puts $out "# stage\t$stage"

# Port delays' reference and the mean arrival at each corner, in ps
set reference [lindex [at_mean_arrival clk] end]
proc mid_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "hold_endpoints: no clk arrival at [get_full_name $pin]" }
  expr {($early + $late) / 2}
}
puts $out "reference\tclk\t[get_full_name $reference]\t[format %.3f [mid_arrival $reference ff]]\t[format %.3f [mean_clock_arrival clk ff]]"

# Every register's clock arrival at FF
set sinks 0
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} continue
  puts $out "sink\tclk\t[get_full_name $pin]\t[format %.3f [mid_arrival $pin ff]]"
  incr sinks
}

# Hold slack of every timed endpoint: register and macro data pins, outputs
set ends 0
set pins [concat [all_registers -data_pins] [all_outputs]]
foreach cell [get_cells -filter "is_macro == 1"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] { lappend pins $pin }
}
foreach pin $pins {
  set slack [get_property $pin slack_min]
  if {$slack eq "" || abs($slack) > 1e6} continue
  puts $out "end\t[get_full_name $pin]\t[format %.3f $slack]"
  incr ends
}

# Delay of each hold buffer at FF, the mean of rise and fall
set buffers 0
foreach cell [get_cells hold*] {
  set a [get_pins -of_objects $cell -filter "direction == input"]
  set y [get_pins -of_objects $cell -filter "direction == output"]
  set delay [expr {([get_property $y arrival_min_rise] - [get_property $a arrival_min_rise] \
    + [get_property $y arrival_min_fall] - [get_property $a arrival_min_fall]) / 2}]
  puts $out "buffer\t[get_full_name $cell]\t[get_property $cell ref_name]\t[format %.3f $delay]"
  incr buffers
}
close $out
puts "hold_endpoints: $stage: $sinks registers, $ends endpoints, $buffers hold buffers"
