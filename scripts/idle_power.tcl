# Standard-cell power over the workload's busy and idle windows, typical corner
# unless IDLE_POWER_CORNER names SS or FF

set platform $::env(PLATFORM_DIR)
set sram_master fakeram_256x64
set_thread_count $::env(IDLE_POWER_THREADS)
set corner [expr {[info exists ::env(IDLE_POWER_CORNER)] ? $::env(IDLE_POWER_CORNER) : "TT"}]
if {$corner ni {SS TT FF}} { error "idle_power: no corner $corner" }
puts "idle_power: corner $corner"

# Every flavor, since later stages may add super low Vt. The SRAM has a
# typical view only, so its power is the typical one at every corner.
foreach flavor {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2*.lib.gz]] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/$sram_master.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/$sram_master.lef
read_def $::env(IDLE_POWER_DEF)

read_sdc $::env(IDLE_POWER_SDC)
source $platform/setRC.tcl
# The platform leaves M8 and M9 without resistance
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Extracted parasitics where the layout is routed, else estimates from placement
if {[info exists ::env(IDLE_POWER_SPEF)] && $::env(IDLE_POWER_SPEF) ne ""} {
  read_spef $::env(IDLE_POWER_SPEF)
  set_propagated_clock [all_clocks]
  puts "idle_power: parasitics from $::env(IDLE_POWER_SPEF)"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  puts "idle_power: parasitics estimated from placement"
}

# The SRAMs are the macro group, which the limit leaves out. design_power
# lists internal, switching, leakage and total power for the whole design,
# then for the sequential, combinational, clock, macro and pad groups.
foreach window {busy idle} {
  read_saif -scope chiloe_rxp_tb/dut $::env(IDLE_POWER_ACTIVITY)/$window.saif
  report_power
  set power [sta::design_power [sta::cmd_scene]]
  set total [lindex $power 3]
  set macro [lindex $power 19]
  puts [format "idle_power: %s cells %.6e W macros %.6e W" $window [expr {$total - $macro}] $macro]
  puts [format "idle_power: %s leakage cells %.6e W" $window [expr {[lindex $power 2] - [lindex $power 18]}]]
}
