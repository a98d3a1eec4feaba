# Scan stitch by location: 15 chains on clk and one on ring_clk

source [file join [file dirname [info script]] setup.tcl]
load_stage 4_global_place

set block [ord::get_db_block]

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops by clock domain
proc domain_flops {clock} {
  set flops {}
  foreach register [all_registers -clock $clock -edge_triggered] {
    set inst [[ord::get_db_block] findInst [get_full_name $register]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [list $inst {*}[location $inst]]
    }
  }
  return $flops
}
set core_flops [domain_flops clk]
set ring_flops [domain_flops ring_clk]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}
if {[llength $core_flops] + [llength $ring_flops] != $scan_flops} {
  error "scan flops: [llength $core_flops] on clk and [llength $ring_flops] on ring_clk, of $scan_flops"
}

# Up the western half of a strip and down the eastern half, in bands that
# alternate direction, so that the chain starts and ends at its pins
proc chain_order {flops} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set west [lrange $flops 0 [expr {$half - 1}]]
  set east [lrange $flops $half end]
  set band [dbu 5.4]
  set ordered {}
  foreach side [list $west $east] direction {increasing decreasing} {
    set rows {}
    foreach flop $side { dict lappend rows [expr {[lindex $flop 2] / $band}] $flop }
    set keys [lsort -integer -$direction [dict keys $rows]]
    set flip 0
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $rows $key]]
      if {$flip} { set row [lreverse $row] }
      lappend ordered {*}[lmap flop $row {lindex $flop 0}]
      set flip [expr {!$flip}]
    }
  }
  return $ordered
}

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $port connect $net
  }
  return $net
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

proc stitch {chain flops} {
  set block [ord::get_db_block]
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $flops {
    set scan_in [$inst findITerm SI]
    if {[$scan_in getNet] ne "NULL"} { $scan_in disconnect }
    $scan_in connect $previous
    set previous [output_net $inst]
  }

  # The RTL ties scan_out low until now: the tie cell goes with its net
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    set loads 0
    set drivers {}
    foreach pin [$old getITerms] {
      if {[$pin isOutputSignal]} { lappend drivers [$pin getInst] } else { incr loads }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach driver $drivers {
        if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
      }
      odb::dbNet_destroy $old
    }
  }
  $port connect $previous
}

# Chains
set core_chains [expr {$scan_chains - 1}]
set core_flops [lsort -integer -index 1 $core_flops]
set count [llength $core_flops]
set chain_lengths {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  set flops [chain_order [lrange $core_flops $first $last]]
  stitch $chain $flops
  lappend chain_lengths [llength $flops]
}
set flops [chain_order $ring_flops]
stitch $ring_chain $flops
lappend chain_lengths [llength $flops]
puts "scan stitch: chain lengths $chain_lengths"

save_stage 5_scan_stitch
