# Synthesis of chiloe_rxp for gatesyn, slow corner (SS 0.63 V 100 C)

set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_OUT)
file mkdir $out

# Libraries: standard cells in the chosen flavors, then the SRAM, whose Liberty is in
# ns and pF and so must not be read first.
foreach flavor $::env(SYNTH_VT) {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_2*.lib.gz]] 0]
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $::env(SYNTH_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $flavor]_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef

# Cell choice
# Registers stay regular-Vt flops with a QN output, because only those have an SDFH
# twin for the scan swap. Scan flops and clock gates come from the RTL and the flow.
set_dont_use $::env(SYNTH_DONT_USE)

# Registers keep their RTL names and are neither merged nor inverted, so that
# the layout pairs with the RTL register for register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(SYNTH_THREADS)

read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The root clock gates are RTL instances. The always-on one has its enable tied
# high and would otherwise become a wire, which would skew its registers against
# the gated groups by one gate delay.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*" *]

synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 -group_path_count 5 > $out/paths.txt
write_netlist $out/$::env(SYNTH_TOP).v
