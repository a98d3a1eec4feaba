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
write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib
