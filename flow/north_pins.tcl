# Descriptor pins on the north edge, for the ECO revision and its what-if

# Each desc_* pin goes up to the north edge above the descriptor unit, in the
# same order as on the east edge, over the span next to the north-east corner.
# Only the moved pins' nets lose their wires; the caller routes them again.
proc move_descriptor_pins_north {} {
  global eco_north_span eco_north_layers core_margin
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_top [microns [$die yMax]]
  set east [microns [$die xMax]]
  set moved {}
  foreach port [get_ports {desc_valid desc_data[*] desc_ready}] { lappend moved [get_name $port] }
  set moved [lsort -dictionary $moved]
  set pitch [expr {$eco_north_span / ([llength $moved] - 1)}]

  global_route -start_incremental
  set index 0
  foreach name $moved {
    set layer [lindex $eco_north_layers [expr {$index % [llength $eco_north_layers]}]]
    set x [expr {$east - $core_margin - 1.0 - $eco_north_span + $index * $pitch}]
    set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer $layer -location [list $x [expr {$die_top - 0.096}]] -pin_size {0.024 0.192}
    set net [[$block findBTerm $name] getNet]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr index
  }
  global_route -end_incremental
  return $moved
}
