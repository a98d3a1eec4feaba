# Scan swap: flip-flops outside the synchronizers become SDFH, enabled by scan_en

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_power_grid

set block [ord::get_db_block]
set db [ord::get_db]
set synchronizers [split [string trim [read [open $::env(FLOW_SYNCHRONIZERS)]]] "\n"]
set scan_enable [[$block findBTerm scan_en] getNet]

proc is_synchronizer {name} {
  foreach prefix $::synchronizers {
    if {[string first "$prefix." $name] == 0} { return 1 }
  }
  return 0
}

# The new cell takes the old one's name, so that registers still pair with the RTL.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_master_map $master_name]} continue
  if {[is_synchronizer $name]} {
    incr kept
    continue
  }
  $inst rename "${name}__unscanned"
  set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $scan_master_map $master_name]] $name]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}

# Every flip-flop left must be a synchronizer stage
foreach register [all_registers -edge_triggered] {
  set name [get_full_name $register]
  set master [[$block findInst $name] getMaster]
  set master_name [$master getName]
  if {![$master isBlock] && ![string match SDFH* $master_name] && ![is_synchronizer $name]} {
    error "$name ($master_name) has no scan twin"
  }
}

# Test enable of any clock gate that synthesis added
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test [$inst findITerm SE]
  if {[$test getNet] ne $scan_enable} {
    $test disconnect
    $test connect $scan_enable
    incr gates
  }
}
global_connect
puts "scan swap: $swapped flip-flops swapped, $kept synchronizer stages kept, $gates clock gates tied to scan_en"

save_stage 3_scan_swap
