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

proc load_stage {stage} {
  global signal_layers clock_layers
  read_db $::env(FLOW_BUILD)/$stage.odb
  read_constraints
  set_routing_layers -signal $signal_layers -clock $clock_layers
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
