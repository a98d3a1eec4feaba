# Set-up common to the layout stages

source [file join [file dirname [info script]] settings.tcl]

set platform $::env(PLATFORM_DIR)
set top $::env(FLOW_TOP)
set flavors $::env(FLOW_VT)
set_thread_count $::env(FLOW_THREADS)

# Corners: slow for setup, fast for hold
define_corners ss ff
foreach corner {ss ff} {
  set pvt [string toupper $corner]
  foreach flavor $flavors {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${pvt}_nldm_2*.lib.gz]] 0]
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${pvt}_nldm_220123.lib
  }
  # The SRAM has a typical view only, so both corners read it and the SDC derates it.
  read_liberty -corner $corner $platform/lib/NLDM/$sram_master.lib
}

# Physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $flavors {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $flavor]_1x_220121a.lef
}
read_lef $platform/lef/$sram_master.lef

# Constraints and wire models
proc read_constraints {} {
  global platform signal_layers clock_layers
  read_sdc $::env(FLOW_SDC)
  source $platform/setRC.tcl
  # The platform gives M8 and M9 no resistance, which stops power analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  # Clock wires are priced on M5, where the tree will run, not as an average layer.
  set_wire_rc -clock -layer M5
  set_dont_use $::env(FLOW_DONT_USE)
}

# Stages after the tree read the SDC with the tree built, so that port delays count
# from the registers' mean clock arrival rather than from the ideal clock.
proc load_stage {stage} {
  global signal_layers clock_layers
  read_db $::env(FLOW_BUILD)/$stage.odb
  set ::clock_tree_built [expr {[scan $stage %d] >= 7}]
  read_constraints
  if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Extra hold margin on the registers that capture from input ports. Sign-off times
# each corner in a session of its own on extracted wires, and its reference
# register for the port delays arrives earlier at FF than the flow's estimate
# of it (20 ps in release 1.0, 5 ps in 1.3), which the port paths' hold takes
# in full; the wires behind the port buffers also come out lighter. The margin
# is clock uncertainty on those registers' clock pins, for the repair only;
# the SDC is read afresh by every stage.
proc guard_port_hold {} {
  global port_hold_margin hold_free_ports
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ni $hold_free_ports} { lappend inputs $port }
  }
  set clock_pins {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {[get_property $pin direction] ne "input"} continue
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"] {
      lappend clock_pins $clock_pin
    }
  }
  set clock_pins [lsort -unique $clock_pins]
  set_clock_uncertainty -hold [expr {$::hold_uncertainty + $port_hold_margin}] $clock_pins
  puts "port hold: [llength $clock_pins] registers take [format %.0f $port_hold_margin] ps more hold margin"
}

# Slew and load repair on every net. The SDC holds scan_en by case analysis, and
# repair leaves the nets of such ports alone, so scan_en's tree would keep the
# slews that it had at placement. The case analysis is lifted for this repair only.
# The margin covers the extracted wires, whose slews came out up to 12% over the
# estimates on that tree.
proc repair_all_nets {} {
  global held_ports
  unset_case_analysis [get_ports $held_ports]
  repair_design -slew_margin $::slew_margin
  set_case_analysis 0 [get_ports $held_ports]
}

# Hold repair: the guard on the input-port registers, then padding to the
# hold margin, with the kit's hold cells allowed for this repair only. The port
# buffers are held as they are: made into hold cells, they drive the long
# wires behind the ports weakly, and those wires are where the estimate is
# furthest from the extraction.
proc repair_hold {} {
  global hold_margin hold_cells
  guard_port_hold
  set port_buffers [get_cells {input* output*}]
  set_dont_touch $port_buffers
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $hold_cells
  unset_dont_touch $port_buffers
}

# Power recovery: cells on paths with slack become smaller or take a higher
# threshold voltage, keeping the setup margin. On the fast grade, super-low-Vt
# cells with enough slack take low Vt first.
proc recover_power {} {
  global recover_power_share setup_margin vt_recovery_slack
  if {$vt_recovery_slack ne ""} {
    set swapped 0
    set cells {}
    foreach cell [get_cells *] {
      set master [get_property $cell ref_name]
      if {![string match *_ASAP7_75t_SL $master]} continue
      set slack inf
      foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set pin_slack [get_property $pin slack_max]
        if {$pin_slack ne "" && $pin_slack < $slack} { set slack $pin_slack }
      }
      if {$slack >= $vt_recovery_slack} { lappend cells [list $cell [string range $master 0 end-2]L] }
    }
    foreach entry $cells {
      lassign $entry cell master
      replace_cell $cell $master
      incr swapped
    }
    puts "vt recovery: $swapped super-low-Vt cells with [format %.0f $vt_recovery_slack] ps of setup slack or more take low Vt"
    repair_timing -setup -setup_margin $setup_margin
  }
  if {$recover_power_share > 0} {
    repair_timing -recover_power $recover_power_share -setup_margin $setup_margin
  }
}

# The port delays count from the register nearest the mean clock arrival,
# which the SDC finds as it is read. Read before the wires are estimated, it
# ranks the registers by arrivals without wires and can pick one 15 ps later
# than the mean at FF, which the input ports' hold takes in full. So the SDC is
# read again on the estimated wires.
proc read_constraints_on_wires {estimate} {
  estimate_parasitics $estimate
  read_constraints
  set_propagated_clock [all_clocks]
  estimate_parasitics $estimate
}

proc save_stage {stage} {
  write_db $::env(FLOW_BUILD)/$stage.odb
  write_def $::env(FLOW_BUILD)/$stage.def
}

proc microns {dbu} {
  expr {$dbu / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}
