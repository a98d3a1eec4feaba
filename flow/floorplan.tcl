# Floorplan

source [file join [file dirname [info script]] setup.tcl]

read_verilog $::env(FLOW_NETLIST)
link_design $top
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set synchronizers [split [string trim [read [open $::env(FLOW_SYNCHRONIZERS)]]] "\n"]

proc is_synchronizer {name} {
  foreach prefix $::synchronizers {
    if {[string first "$prefix." $name] == 0} { return 1 }
  }
  return 0
}

proc master_area {master} {
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# Cell, scan and SRAM area
set cell_area 0.0
set scan_growth 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $sram_master} {
    lappend srams $inst
    set sram_area [expr {$sram_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  if {[dict exists $scan_master_map [$master getName]] && ![is_synchronizer [$inst getName]]} {
    set scan_master [$db findMaster [dict get $scan_master_map [$master getName]]]
    set scan_growth [expr {$scan_growth + [master_area $scan_master] - [master_area $master]}]
  }
}
if {[llength $srams] != 8} {
  error "expected 8 instances of $sram_master, found [llength $srams]"
}

# Outline: a die of the required aspect whose core holds the area at the target
# utilization. The allowance covers the taps and the buffers of timing-driven global
# placement, which together add about 4% to the cell area by the first placement.
# The die width is a multiple of 0.54 um so that both the width and 1.5 times it
# fall on the site and row grids.
set placed_area [expr {($cell_area + $scan_growth) * (1 + $placement_allowance) + $sram_area}]
set core_area [expr {$placed_area / $target_utilization}]
set margin $core_margin
set width [expr {(($die_aspect + 1) * $margin + sqrt(pow(($die_aspect + 1) * $margin, 2) \
  - 4 * $die_aspect * (4 * $margin * $margin - $core_area))) / (2 * $die_aspect)}]
set width_step 0.54
set width [expr {ceil($width / $width_step) * $width_step}]

# Where the outline has a die-area goal, the die takes the widest step within
# it, because routing needs every row that the goal allows.
if {[info exists die_area_limit]} {
  set widest [expr {floor(sqrt($die_area_limit / $die_aspect) / $width_step + 1e-9) * $width_step}]
  if {$widest < $width} {
    error [format "die-area goal %.0f um2 leaves %.2f um of width, the utilization needs %.2f um" $die_area_limit $widest $width]
  }
  set width $widest
}
# A frozen outline (the base's, which the ECO revision and the grade share)
# stands whatever utilization the netlist gives.
if {[info exists die_width]} {
  set width $die_width
}
set height [expr {$width * $die_aspect}]
set core_estimate [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
puts [format "floorplan: cells %.1f um2, scan growth %.1f um2, SRAMs %.1f um2, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $scan_growth $sram_area $width $height [expr {100 * $placed_area / $core_estimate}]]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# SRAM block, north-west, way 0 in the northern row. The pins are on the macro's
# left edge, so the left SRAM of each pair is mirrored to face its partner.
proc sram_number {inst} {
  set numbers [regexp -all -inline {[0-9]+} [$inst getName]]
  if {[llength $numbers] == 1} { return [lindex $numbers 0] }
  return [expr {[lindex $numbers end-1] * 4 + [lindex $numbers end]}]
}
set ordered {}
foreach inst $srams { lappend ordered [list [sram_number $inst] $inst] }
set ordered [lsort -integer -index 0 $ordered]
if {[lmap entry $ordered {lindex $entry 0}] ne {0 1 2 3 4 5 6 7}} {
  error "SRAM numbers are not 0 to 7: [lmap entry $ordered {lindex $entry 0}]"
}

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_top [microns [$core yMax]]
set sram_master_object [$db findMaster $sram_master]
set sram_width [microns [$sram_master_object getWidth]]
set sram_height [microns [$sram_master_object getHeight]]

# The two pairs of a row stand back to back with a small gap, because their M4
# obstructions reach the macro edge and would otherwise break M4 spacing.
# Macro corners sit on the site grid in x, and in y on a common multiple of the
# row height and the M4 pitch, so that rows stay whole and the SRAM pins on track.
set x_step 0.054
set y_step 2.16
proc snap_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-6) * $step} }

set columns {}
set x $core_left
foreach slot {0 1 2 3} {
  lappend columns $x
  set gap [expr {$slot % 2 == 0 ? $pin_channel : $sram_pair_gap}]
  set x [snap_up [expr {$x + $sram_width + $gap}] $x_step]
}
set row_y [list [snap_down [expr {$core_top - $sram_height}] $y_step]]
lappend row_y [snap_down [expr {[lindex $row_y 0] - $sram_row_gap - $sram_height}] $y_step]

foreach entry $ordered {
  lassign $entry number inst
  set row [expr {$number / 4}]
  set slot [expr {$number % 4}]
  set orientation [expr {$slot % 2 == 0 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] \
    -location [list [lindex $columns $slot] [lindex $row_y $row]] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# SRAM halos
foreach inst $srams {
  set box [$inst getBBox]
  set halo [dbu $sram_halo]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}
set sram_block_bottom [expr {[lindex $row_y 1] - $sram_halo}]

# Pins
set die_top $height
proc port_names {pattern} { lmap port [get_ports $pattern] {get_name $port} }
proc bus_order {names} { lsort -dictionary $names }

# MAC and packet buffer, byte lane by byte lane in the same order on both edges
set lanes [llength [get_ports mac_tkeep*]]
set mac_pins [port_names {mac_tvalid mac_tlast mac_terr}]
set pb_pins [port_names {pb_tvalid pb_tlast pb_terr}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend mac_pins mac_tkeep\[$lane\]
  lappend pb_pins pb_tkeep\[$lane\]
  for {set bit [expr {$lane * 8}]} {$bit < ($lane + 1) * 8} {incr bit} {
    lappend mac_pins mac_tdata\[$bit\]
    lappend pb_pins pb_tdata\[$bit\]
  }
}
set band_low [expr {$margin + 1.0}]
set band_high [expr {$sram_block_bottom - 1.0}]

# Evenly spread, alternating M4 and M6, each on a track of its layer
set tracks {M4 {0.012 0.048} M6 {0.016 0.064}}
set pin_length 0.084
proc place_column {names edge low high} {
  global tracks pin_length pin_layers_east_west width
  set x [expr {$edge eq "west" ? $pin_length / 2 : $width - $pin_length / 2}]
  set pitch [expr {($high - $low) / [llength $names]}]
  set index 0
  foreach name $names {
    set layer [lindex $pin_layers_east_west [expr {$index % [llength $pin_layers_east_west]}]]
    lassign [dict get $tracks $layer] offset step
    set y [expr {$low + ($index + 0.5) * $pitch}]
    set y [expr {$offset + round(($y - $offset) / $step) * $step}]
    set thickness [expr {$layer eq "M4" ? 0.024 : 0.032}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $pin_length $thickness]
    incr index
  }
}
place_column $mac_pins west $band_low $band_high
place_column $pb_pins east $band_low $band_high

# Descriptor at the top of the east edge
set desc_pins [concat [port_names {desc_valid desc_ready}] [bus_order [port_names desc_data*]]]
place_column $desc_pins east [expr {$sram_block_bottom + 1.0}] [expr {$die_top - $margin - 1.0}]

# South edge, with each scan chain's ends under the strip that the chain covers
set middle [expr {$width / 2}]
set pitch 0.048
set clk_x [expr {0.012 + round(($middle - 0.012) / $pitch) * $pitch}]
place_pin -pin_name clk -layer M5 -location [list $clk_x 0.096] -pin_size {0.024 0.192}

set ring_pins [concat [port_names {ring_clk ring_rst_n ring_in_valid ring_in_first ring_out_valid ring_out_first}] \
  [bus_order [port_names {ring_in_data* ring_out_data*}]] [port_names "scan_in\[$ring_chain\] scan_out\[$ring_chain\]"]]
set_io_pin_constraint -pin_names $ring_pins \
  -region bottom:[expr {$middle - 30.0}]-[expr {$middle - 2.0}] -group -order
set_io_pin_constraint -pin_names [port_names {rst_n scan_en}] \
  -region bottom:[expr {$middle + 2.0}]-[expr {$middle + 8.0}]
set core_chains [expr {$scan_chains - 1}]
set strip [expr {($width - 2 * $margin) / $core_chains}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set center [expr {$margin + ($chain + 0.5) * $strip}]
  set_io_pin_constraint -pin_names [list scan_in\[$chain\] scan_out\[$chain\]] \
    -region bottom:[expr {$center - 3.0}]-[expr {$center + 3.0}]
}
place_pins -hor_layers $pin_layers_east_west -ver_layers $pin_layers_south

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# Root clock gates beside the clk pin, on sites the taps leave free
set roots {}
foreach pin [[[$block findBTerm clk] getNet] getITerms] {
  if {[string match ICG* [[[$pin getInst] getMaster] getName]]} { lappend roots [$pin getInst] }
}
set root_y [expr {[$core yMin] + $root_row_index * [[[lindex [$block getRows] 0] getSite] getHeight]}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == $root_y && [$box xMin] <= [dbu $clk_x] && [$box xMax] > [dbu $clk_x]} { set root_row $row }
}
set row_box [$root_row getBBox]
set site_step [[$root_row getSite] getWidth]
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && [$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
    lappend taken [list [$box xMin] [$box xMax]]
  }
}
proc free_site {x width} {
  foreach span $::taken {
    if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { return 0 }
  }
  return 1
}
set center [expr {[$row_box xMin] + (([dbu $clk_x] - [$row_box xMin]) / $site_step) * $site_step}]
set step 0
foreach inst $roots {
  set gate_width [[$inst getMaster] getWidth]
  while 1 {
    set offset [expr {($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site_step}]
    set x [expr {$center + $offset}]
    incr step
    if {[free_site $x [expr {$gate_width + $site_step}]]} break
  }
  $inst setOrient [$root_row getOrient]
  $inst setLocation $x [$row_box yMin]
  $inst setPlacementStatus FIRM
  lappend taken [list $x [expr {$x + $gate_width + $site_step}]]
}
puts "floorplan: [llength $roots] root clock gates at the clk pin"

save_stage 1_floorplan
