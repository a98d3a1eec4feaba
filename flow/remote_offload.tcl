# Remote-offload metal fix on a routed layout: spare cells rewired, nothing placed

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] metal_fix.tcl]

set start $::env(FIX_START)
set stage $::env(FIX_STAGE)
load_stage $start
set block [ord::get_db_block]
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports
record_start_state
global_route -start_incremental

# Fix points
# The parser's stage 1 registers hold the GUE version bits and R, each with its
# complement on QN. The parse result's two inner L4 mode bits
# (parse_result[133:132]) are what R clears. The parser's data stages hang
# from the parse group's clock gate, found above a stage 2 register.
set version_high [fix_register u_parser.u_outer.s1_gue_first\[7\]]
set version_low [fix_register u_parser.u_outer.s1_gue_first\[6\]]
set flag_r [fix_register u_parser.u_outer.s1_gue_flags\[0\]]
set mode_bits [list [fix_register u_parser.parse_result\[132\]] [fix_register u_parser.parse_result\[133\]]]
set parse_gate [clock_gate_of [fix_register u_parser.u_outer.s2_go_inner]]
set parse_leaves [clock_leaves $parse_gate]
puts "metal fix: [dict size $parse_leaves] leaves below [$parse_gate getName]"

# Spares, each the nearest unused one of its kind to where it is needed: the
# decode and the first flip-flop by the stage 1 registers, the last flip-flop
# and the clearing gates by the parse result, the middle flip-flop between
# them
set source_point [centroid [list $version_high $version_low $flag_r]]
set result_point [centroid $mode_bits]
set middle_point [midpoint $source_point $result_point]

set decode_nand [take_spare NAND2x1 $source_point]
set decode_nor [take_spare NOR2x1 $source_point]

# A flip-flop is taken only within reach of a leaf of the parse group, and a
# leaf farther than that (um) would load the tree with a long new wire.
set clock_reach 10
set flops {}
foreach point [list $source_point $middle_point $result_point] {
  lappend flops [take_spare DFFHQNx1 $point $parse_leaves $clock_reach]
}

set stage_inverters [list [take_spare INVx2 $middle_point] [take_spare INVx2 $result_point]]
set clear_nands [list [take_spare NAND2x1 $result_point] [take_spare NAND2x1 $result_point]]
set clear_inverters [list [take_spare INVx2 $result_point] [take_spare INVx2 $result_point]]

# Version 0 with R: NOR2(QN of R, NAND2(QN of version bit 7, QN of version bit 6))
set version_zero_n [new_net remote_offload_version_zero_n]
rewire $decode_nand A [output_net $version_high]
rewire $decode_nand B [output_net $version_low]
rewire $decode_nand Y $version_zero_n
set stage_two_d [new_net remote_offload_s2_d]
rewire $decode_nor A [output_net $flag_r]
rewire $decode_nor B $version_zero_n
rewire $decode_nor Y $stage_two_d

# Three stages, each on the parse group's leaf nearest to it, so that the flag
# moves exactly with the stage registers. The flip-flops have QN only, so an
# inverter keeps the flag true at each D.
set d_net $stage_two_d
foreach flop $flops index {2 3 4} {
  rewire $flop D $d_net
  rewire $flop CLK [nearest_leaf $parse_leaves $flop $clock_reach]
  set qn_net [new_net remote_offload_s${index}_n]
  rewire $flop QN $qn_net
  if {$index < 4} {
    set inverter [lindex $stage_inverters [expr {$index - 2}]]
    set d_net [new_net remote_offload_s[expr {$index + 1}]_d]
    rewire $inverter A $qn_net
    rewire $inverter Y $d_net
  }
}

# Inner L4 mode bits: D = mode AND NOT flag, as NAND2 then INV
foreach register $mode_bits nand $clear_nands inverter $clear_inverters bit {132 133} {
  set mode_net [[$register findITerm D] getNet]
  set cleared_n [new_net remote_offload_mode${bit}_n]
  set cleared [new_net remote_offload_mode${bit}_d]
  rewire $nand A $mode_net
  rewire $nand B $qn_net
  rewire $nand Y $cleared_n
  rewire $inverter A $cleared_n
  rewire $inverter Y $cleared
  rewire $register D $cleared
}

report_spares_used $reports/${stage}_spares.txt

# Hold and timing of the new paths with placement parasitics, ahead of routing
estimate_parasitics -placement
report_fix_paths $reports/${stage}_paths_placed.txt

# Incremental route of the touched nets only
route_touched_nets
check_antennas -report_file $reports/${stage}_antenna.txt
global_connect
check_placement -verbose
check_base_layers

# Reports
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
set slacks [report_fix_paths $reports/${stage}_paths_routed.txt]

# A miss on the new paths would need a repair from spare buffers. The stage
# stops instead of handing such a miss to sign-off.
dict for {kind slack} $slacks {
  if {$slack eq "" || $slack < 0} { error "metal fix: $kind slack through the fix's nets is '$slack'" }
}
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/${stage}_setup.txt
report_checks -path_delay min -corner ff -group_path_count 20 -format end -digits 1 > $reports/${stage}_hold.txt

save_stage $stage
write_verilog $::env(FLOW_BUILD)/$stage.v
