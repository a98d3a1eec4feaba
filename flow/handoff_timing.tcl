# Hand-off views timed against sign-off: one revision and corner a session, then the summary

set step $::env(HANDOFF_TIMING_STEP)
set out $::env(HANDOFF_TIMING_OUT)
set top $::env(FLOW_TOP)

proc require {args} {
  foreach file $args {
    if {![file isfile $file]} { error "handoff timing: missing input $file" }
  }
}

# Summary
# Runs in tclsh after every session. Sign-off's own figures come from its
# report.json and, for the port paths, from the endpoint list of its timing run.
# It fails where any port of a view reads better than sign-off.
if {$step eq "summary"} {
  package require json

  proc figures {file} {
    set found {}
    set stream [open $file]
    while {[gets $stream line] >= 0} {
      lassign [split $line \t] check scope slack
      dict set found $check $scope $slack
    }
    close $stream
    return $found
  }

  # Worst port path of each side in sign-off's endpoint list, and each port's own
  # worst figure there, with 1 where the port is the endpoint. The list holds one
  # path an endpoint, so an input's figure is only a bound on its worst path.
  proc signoff_ports {file} {
    require $file
    set worst {max {} min {}}
    set each {}
    set stream [open $file]
    while {[gets $stream line] >= 0} {
      set fields [split $line \t]
      if {[lindex $fields 0] ne "slack"} continue
      lassign $fields - side role at_port slack endpoint startpoint
      set ports {}
      if {$at_port} { lappend ports $endpoint }
      if {[string first / $startpoint] < 0} { lappend ports $startpoint }
      if {![llength $ports]} continue
      set ps [expr {$slack * 1000.0}]
      if {[dict get $worst $side] eq "" || $ps < [dict get $worst $side]} { dict set worst $side $ps }
      foreach port $ports {
        if {![dict exists $each $port $side] || $ps < [lindex [dict get $each $port $side] 0]} {
          dict set each $port $side [list $ps [expr {$port eq $endpoint}]]
        }
      }
    }
    close $stream
    if {[dict get $worst max] eq "" || [dict get $worst min] eq ""} { error "handoff timing: no port paths in $file" }
    list $worst $each
  }

  # Worst setup and hold slack of each port of one session, INF for none
  proc port_figures {file} {
    require $file
    set found {}
    set stream [open $file]
    while {[gets $stream line] >= 0} {
      lassign [split $line \t] port setup hold
      dict set found $port [list $setup $hold]
    }
    close $stream
    return $found
  }

  proc sha256 {file} { lindex [exec sha256sum $file] 0 }

  proc number {value} {
    if {$value eq ""} { return "" }
    format %.1f $value
  }
  proc difference {value reference} {
    if {$value eq ""} { return "" }
    set difference [expr {round(($value - $reference) * 10) / 10.0}]
    if {$difference == 0} { return 0.0 }
    format %+.1f $difference
  }

  set revisions $::env(HANDOFF_TIMING_REVISIONS)
  set corners $::env(HANDOFF_TIMING_CORNERS)
  set runs {handoff-spef signoff-spef liberty}
  set inputs {}
  set rows {}
  set port_rows {}
  set port_lines {}
  set verdicts {}
  set failures 0
  foreach {revision views signoff layout} $revisions {
    set report $signoff/report.json
    require $report
    set stream [open $report]
    set json [json::json2dict [read $stream]]
    close $stream
    lappend inputs "$revision: sign-off $report, verdict [dict get $json verdict],\
      written [clock format [file mtime $report] -format {%Y-%m-%d %H:%M} -gmt 1] UTC"

    # Layout that sign-off read, and the hand-off netlist against the flow's
    set def $layout.def
    set read [dict get $json inputs]
    if {![dict exists $read $def]} { error "handoff timing: $report names no $def" }
    set current [expr {[dict get $read $def] eq [sha256 $def] ? "the current $def" : "another $def than the current one"}]
    lappend inputs "$revision: sign-off read $current"
    set netlist [expr {[sha256 $views/$top.v] eq [sha256 $layout.v] ? "equals" : "differs from"}]
    lappend inputs "$revision: hand-off netlist $views/$top.v $netlist $layout.v,\
      views written [clock format [file mtime $views/$top.v] -format {%Y-%m-%d %H:%M} -gmt 1] UTC"

    foreach corner $corners {
      set ours {}
      foreach run $runs {
        set file $out/$revision/${corner}_$run.tsv
        require $file
        dict set ours $run [figures $file]
      }
      lassign [signoff_ports $signoff/timing/func/$corner/sta.tsv] ports listed
      set totals [dict get $json figures]
      foreach {check side} {setup max hold min} {
        foreach scope {all ports} {
          if {$scope eq "all"} {
            set reference [expr {[dict get $totals ${check}_slack_func_${corner}_ns] * 1000.0}]
          } else {
            set reference [dict get $ports $side]
          }
          set values {}
          foreach run $runs {
            set figures [dict get $ours $run]
            lappend values [expr {[dict exists $figures $check $scope] ? [dict get $figures $check $scope] : ""}]
          }
          lassign $values handoff signoff_spef liberty
          lappend rows [list $revision $corner $check $scope [number $reference] [number $handoff] [difference $handoff $reference] \
            [number $liberty] [difference $liberty $reference] [number $signoff_spef] [difference $signoff_spef $reference]]
          if {$scope eq "ports" && ($liberty eq "" || $liberty > $reference)} {
            lappend verdicts "$revision $corner $check: worst port of the view [number $liberty] ps against sign-off's [number $reference] ps"
            incr failures
          }
        }
      }

      # Each port: the netlist with sign-off's SPEF stands in for sign-off, whose
      # list lacks the inputs that a worse path to the same register hides. It
      # must give sign-off's figure on every port that the list holds, to 0.01 ps.
      set netlist [port_figures $out/$revision/${corner}_signoff-spef_ports.tsv]
      set view [port_figures $out/$revision/${corner}_liberty_ports.tsv]
      set agreed 0
      dict for {port sides} $listed {
        dict for {side entry} $sides {
          lassign $entry figure endpoint
          set ours [expr {[dict exists $netlist $port] ? [lindex [dict get $netlist $port] [expr {$side eq "max" ? 0 : 1}]] : "INF"}]
          if {$ours eq "INF" || $ours - $figure > 0.01 || ($endpoint && $figure - $ours > 0.01)} {
            lappend verdicts "$revision $corner: the netlist with sign-off's SPEF reads $port at $ours ps, sign-off at [number $figure] ps"
            incr failures
          } else {
            incr agreed
          }
        }
      }
      lappend port_lines "$revision $corner: the netlist with sign-off's SPEF agrees with sign-off's list on $agreed port figures"
      foreach {check index} {setup 0 hold 1} {
        set count 0
        set better {}
        set closest {}
        dict for {port figures} $netlist {
          set reference [lindex $figures $index]
          if {$reference eq "INF"} continue
          incr count
          set ours [expr {[dict exists $view $port] ? [lindex [dict get $view $port] $index] : "INF"}]
          set difference [expr {$ours eq "INF" ? "INF" : $ours - $reference}]
          lappend port_rows [list $revision $corner $port $check [format %.2f $reference] \
            {*}[expr {$ours eq "INF" ? {INF {}} : [list [format %.2f $ours] [format %.2f $difference]]}]]
          if {$ours eq "INF" || $difference > 0} {
            lappend better [list $difference $port]
          } elseif {$closest eq "" || $difference > [lindex $closest 0]} {
            set closest [list $difference $port]
          }
        }
        if {[llength $better]} {
          lassign [lindex [lsort -real -decreasing -index 0 [lmap entry $better { lreplace $entry 0 0 \
            [expr {[lindex $entry 0] eq "INF" ? 1e30 : [lindex $entry 0]}] }]] 0] most port
          set by [expr {$most >= 1e30 ? "with no check in the view" : "by [format %+.2f $most] ps"}]
          lappend verdicts "$revision $corner $check: [llength $better] of $count ports read better in the view than sign-off,\
            most $port $by"
          incr failures
        } else {
          lappend port_lines "$revision $corner $check: none of $count ports reads better in the view than sign-off,\
            closest [lindex $closest 1] at [format %+.2f [lindex $closest 0]] ps"
        }
      }
    }
  }

  # CSV, and the same rows as a table to paste
  set header {revision corner check scope signoff_ps netlist_ps netlist_minus_signoff_ps liberty_ps liberty_minus_signoff_ps
    signoff_spef_netlist_ps signoff_spef_minus_signoff_ps}
  set stream [open $out/summary.csv w]
  puts $stream [join $header ,]
  foreach row $rows { puts $stream [join $row ,] }
  close $stream

  set stream [open $out/ports.csv w]
  puts $stream "revision,corner,port,check,signoff_ps,liberty_ps,liberty_minus_signoff_ps"
  foreach row $port_rows { puts $stream [join $row ,] }
  close $stream

  set stream [open $out/inputs.txt w]
  foreach line $inputs { puts $stream $line; puts $line }
  close $stream
  puts ""
  set columns "%-5s %-3s %-6s %-6s %9s %9s %7s %9s %7s %9s %7s"
  puts [format $columns revision corner check scope sign-off netlist diff liberty diff so-spef diff]
  foreach row $rows { puts [format $columns {*}[lmap value $row { if {$value eq ""} { set value - } else { set value } }]] }
  puts "wrote $out/summary.csv and $out/ports.csv"
  puts ""
  foreach line $port_lines { puts "handoff timing: $line" }

  if {$failures} {
    foreach line $verdicts { puts "handoff timing: FAIL: $line" }
    exit 1
  }
  puts "handoff timing: PASS: no port of the Liberty views reads better than sign-off in setup or hold"
  exit
}

# Timer session: one revision at one corner
source [file join [file dirname [info script]] settings.tcl]

set platform $::env(PLATFORM_DIR)
set revision $::env(HANDOFF_TIMING_REVISION)
set corner $::env(HANDOFF_TIMING_CORNER)
set views $::env(HANDOFF_TIMING_VIEWS)
set figures $out/$revision/${corner}_$step.tsv
set report $out/$revision/${corner}_$step.rpt
file mkdir $out/$revision $out/libraries
set sdc $views/${top}_func.sdc
require $views/$top.v $sdc

# Libraries of the corner
# OpenSTA passes no rising edge through an ICG cell whose enable is tied high, which
# leaves the registers behind the always-on gate untimed. The gate's falling arc loses
# its enable condition in a run-time copy of the sequential library; sign-off reads
# such a copy too.
foreach flavor $::env(FLOW_VT) {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2*.lib.gz]] 0]
  }
  set library $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
  require $library
  set stream [open $library]
  set text [read $stream]
  close $stream
  set gates [regexp -all {clock_gating_integrated_cell} $text]
  set changed [regsub -all {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1} text]
  if {$changed == 0 || $changed != $gates} { error "handoff timing: $changed clock gate arcs changed in $library, $gates gates" }
  set copy $out/libraries/[file tail $library]
  set stream [open $copy w]
  puts -nonewline $stream $text
  close $stream
  read_liberty $copy
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $::env(FLOW_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $flavor]_1x_220121a.lef
}

# Worst path of one side, with its ends
proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 {*}$args]
  if {![llength $paths]} { error "handoff timing: no $side paths $args" }
  set path [lindex $paths 0]
  list [get_property $path slack] [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]
}

# Worst setup and hold slack of each port, but the clocks and the ports that case
# analysis holds constant. A constant port keeps a slack that no path has.
proc write_ports {file} {
  set stream [open $file.new w]
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    if {[sta::pin_sim_logic_value [sta::find_pin $name]] in {0 1}} continue
    puts $stream [join [list $name [get_property $port slack_max] [get_property $port slack_min]] \t]
  }
  close $stream
  file rename -force $file.new $file
}

proc write_figures {file rows} {
  set stream [open $file.new w]
  foreach row $rows {
    puts $stream [join $row \t]
    puts "handoff timing: $::revision $::corner $::step [lindex $row 0] [lindex $row 1]\
      [format %.2f [lindex $row 2]] ps, [lindex $row 4] to [lindex $row 3]"
  }
  close $stream
  file rename -force $file.new $file
}

# Netlist with SPEF
if {$step in {handoff-spef signoff-spef}} {
  set spef $::env(HANDOFF_TIMING_SPEF)
  require $spef
  read_liberty $platform/lib/NLDM/$sram_master.lib
  read_lef $platform/lef/$sram_master.lef
  read_verilog $views/$top.v
  link_design $top

  # The SPEF goes in ahead of the SDC, whose port delays count from the mean
  # clock arrival on the extracted tree.
  read_spef $spef
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "handoff timing: can't read report_parasitic_annotation"
  }
  set loaded 0
  foreach line [lrange [split $annotation \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { error "handoff timing: no pin $name of the annotation report" }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net]] > 0} { incr loaded }
  }
  puts "handoff timing: $unannotated drivers without parasitics, $loaded of them loaded, $partial partly annotated"
  if {$loaded || $partial} { error "handoff timing: $spef leaves loaded nets without parasitics" }

  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set_operating_conditions -analysis_type on_chip_variation
  set sta_recovery_removal_checks_enabled 1

  set rows {}
  foreach {check side} {setup max hold min} {
    lappend rows [list $check all {*}[worst $side]]
    set from [worst $side -from [all_inputs -no_clocks]]
    set to [worst $side -to [all_outputs]]
    lappend rows [list $check ports {*}[expr {[lindex $from 0] <= [lindex $to 0] ? $from : $to}]]
  }
  foreach {side} {max min} {
    report_checks -path_delay $side -format full_clock_expanded -fields {slew cap} -digits 1 >> $report
    report_checks -path_delay $side -from [all_inputs -no_clocks] -format full_clock_expanded -digits 1 >> $report
    report_checks -path_delay $side -to [all_outputs] -format full_clock_expanded -digits 1 >> $report
  }
  write_figures $figures $rows
  write_ports [file rootname $figures]_ports.tsv
  exit
}

# Liberty view in a wrapper
if {$step ne "liberty"} { error "handoff timing: unknown step $step" }
set view $views/${top}_$corner.lib
require $view $views/$top.lef
read_liberty $view
read_lef $views/$top.lef

# The wrapper has the block's ports, taken from the hand-off netlist, and one instance of it.
set ports {}
set stream [open $views/$top.v]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
    lappend ports $direction [string trim $range] $name
  } elseif {[regexp {^\s*(wire|endmodule)\M} $line] || ([llength $ports] && [regexp {^\s*\S+\s+\S+\s+\(} $line])} {
    break
  }
}
close $stream
if {![llength $ports]} { error "handoff timing: no ports in $views/$top.v" }
set wrapper $out/$revision/${top}_wrapper.v
set stream [open $wrapper w]
puts $stream "module ${top}_wrapper ([join [lmap {direction range name} $ports { set name }] {, }]);"
foreach {direction range name} $ports { puts $stream "  $direction [string trim "$range $name"];" }
puts $stream "  $top u_block ([join [lmap {direction range name} $ports { format .%s(%s) $name $name }] {, }]);"
puts $stream "endmodule"
close $stream
read_verilog $wrapper
link_design ${top}_wrapper

# The functional SDC is read into a scratch interpreter that only records its
# commands, and the port constraints are applied again at the wrapper's ports.
# Object queries come back as the query itself, to be run here, and a bus index
# such as scan_in[15] stays as written, as the timer's own reader keeps it.
set recorder [interp create]
$recorder eval {
  set calls {}
  proc at_mean_arrival {clock} { list -clock $clock }
  proc unknown {command args} {
    if {[string is integer -strict $command] && ![llength $args]} { return "\[$command\]" }
    if {[string match get_* $command] || [string match all_* $command]} { return [list $command {*}$args] }
    lappend ::calls [list $command {*}$args]
    return ""
  }
  rename source {}
  proc source {args} {}
}
set stream [open $sdc]
$recorder eval [read $stream]
close $stream
set calls [$recorder eval { set calls }]
interp delete $recorder

proc query {word} { expr {[string is list $word] && [regexp {^(get|all)_} [lindex $word 0]]} }
proc objects {word} { if {[query $word]} { {*}$word } else { set word } }
proc kinds {words} { lsort -unique [lmap word $words { if {[query $word]} { lindex $word 0 } else continue }] }

# Clocks, drivers and loads as the SDC gives them. Derates are left out, because
# the view was written with them, and so are exceptions on the block's own pins.
set kept {}
set left {}
foreach call $calls {
  set command [lindex $call 0]
  set words [lrange $call 1 end]
  switch -- $command {
    create_clock - set_clock_uncertainty - set_case_analysis - set_driving_cell - set_load {
      $command {*}[lmap word $words { objects $word }]
    }
    set_timing_derate { lappend left $command }
    set_input_delay - set_output_delay { lappend kept $call }
    set_max_delay - set_min_delay - set_false_path - set_multicycle_path {
      if {[llength [lsearch -all -inline -not [kinds $words] {get_ports}]] || ![llength [kinds $words]]} {
        lappend left $command
      } else {
        lappend kept $call
      }
    }
    default { error "handoff timing: no rule for $command in $sdc" }
  }
}
set_propagated_clock [all_clocks]
puts "handoff timing: left out [llength $left] constraints ([join [lsort -unique $left] {, }])"

# Clock latency as the view states it: the insertion delay tables of its clock
# pins, at this wrapper's clock slew, plus the driver's delay at the port.
set latency {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  with_output_to_variable text [list report_clock_latency -clock $name -include_internal_latency -digits 4]
  set rising [string range $text [string first "rise -> rise" $text] end]
  if {![regexp -line {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+internal clock latency$} $rising -> inside_early inside_late]
      || ![regexp -line {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency$} $rising -> early late]} {
    error "handoff timing: can't read the view's clock latency of $name"
  }
  dict set latency $name [list $early $late]
  puts "handoff timing: $name latency early [format %.1f $early] late [format %.1f $late] ps\
    (view [format %.1f $inside_early] and [format %.1f $inside_late])"
}

# Port delays count from the clock arrival outside, early or late as the check needs
foreach call $kept {
  set command [lindex $call 0]
  set words [lrange $call 1 end]
  # A bound that ignores clock latency meets arcs that hold the block's own
  # latency, so it loses the late latency that the view states for each clock.
  if {"-ignore_clock_latency" in $words} {
    if {$command ne "set_max_delay" || "-to" in $words} { error "handoff timing: no rule for $call" }
    set at [lsearch -regexp $words {^-?[\d.]+$}]
    set bound [lindex $words $at]
    set rest [lreplace $words $at $at]
    foreach clock [all_clocks] {
      set late [lindex [dict get $latency [get_name $clock]] 1]
      set_max_delay [expr {$bound - $late}] {*}[lmap word $rest { objects $word }] -to $clock
    }
    continue
  }
  if {$command ni {set_input_delay set_output_delay}} {
    $command {*}[lmap word $words { objects $word }]
    continue
  }
  set clock ""
  set sides {}
  set values {}
  for {set at 0} {$at < [llength $words]} {incr at} {
    set word [lindex $words $at]
    switch -- $word {
      -clock { set clock [lindex $words [incr at]] }
      -max - -min { lappend sides $word }
      -reference_pin { error "handoff timing: $command with a reference pin in $sdc" }
      default { lappend values $word }
    }
  }
  if {$clock eq "" || [llength $values] != 2} { error "handoff timing: can't read $call" }
  lassign $values delay ports
  if {![llength $sides]} { set sides {-max -min} }
  lassign [dict get $latency $clock] early late
  foreach side $sides {
    if {$command eq "set_input_delay"} {
      set shifted [expr {$delay + ($side eq "-max" ? $late : $early)}]
    } else {
      set shifted [expr {$delay - ($side eq "-max" ? $early : $late)}]
    }
    $command -clock $clock $side $shifted [objects $ports]
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1

with_output_to_variable text { check_setup -unconstrained_endpoints }
if {[regexp {(\d+) unconstrained endpoint} $text -> count] && $count > 0} {
  puts $text
  error "handoff timing: $count unconstrained endpoints in the wrapper"
}

set rows {}
foreach {check side} {setup max hold min} {
  lappend rows [list $check ports {*}[worst $side]]
  report_checks -path_delay $side -format full_clock_expanded -fields {slew cap} -digits 1 >> $report
}
write_figures $figures $rows
write_ports [file rootname $figures]_ports.tsv
