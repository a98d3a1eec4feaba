# Spare cells for metal-only changes

# Islands of spare gates and flip-flops go over the logic, one in each bin of
# the core that holds enough logic cells at global placement, and a second
# where most of the bin's registers belong to the parser, the frame sums or the
# descriptor with its checksum units. Each island lies as one row segment at the
# centroid of its bin's cells, and every input of it hangs on the island's own
# tie-low cell. The flip-flops are off the clock tree, with the clock pin tied
# low too.
proc insert_spares {} {
  global spare_bin spare_min_cells spare_dense_units spare_island spare_flavor spare_flop_flavor spare_tie
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDefUnits]
  set core [$block getCoreArea]
  set core_left [$core xMin]
  set core_bottom [$core yMin]
  set bin [expr {round($spare_bin * $dbu)}]
  set columns [expr {int(ceil(double([$core dx]) / $bin))}]
  set rows [expr {int(ceil(double([$core dy]) / $bin))}]

  # Logic cells and registers of each bin
  set counts [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set master_name [$master getName]
    if {[string match TAPCELL* $master_name]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set key [list [expr {($x - $core_left) / $bin}] [expr {($y - $core_bottom) / $bin}]]
    dict update counts $key entry {
      if {![info exists entry]} { set entry {0 0 0 0 0} }
      lassign $entry cells sum_x sum_y registers dense
      incr cells
      incr sum_x $x
      incr sum_y $y
      if {[regexp {^(SDF|DFF)} $master_name]} {
        incr registers
        if {[regexp "^([join $spare_dense_units |])\\." [$inst getName]]} { incr dense }
      }
      set entry [list $cells $sum_x $sum_y $registers $dense]
    }
  }

  # Island places: the centroid of the bin's cells, and for a second island a
  # quarter bin to each side of it
  set places {}
  foreach key [lsort -dictionary [dict keys $counts]] {
    lassign [dict get $counts $key] cells sum_x sum_y registers dense
    if {$cells < $spare_min_cells} continue
    set x [expr {$sum_x / $cells}]
    set y [expr {$sum_y / $cells}]
    if {$registers > 0 && 2 * $dense >= $registers} {
      lappend places [list [expr {$x - $bin / 4}] $y] [list [expr {$x + $bin / 4}] $y]
    } else {
      lappend places [list $x $y]
    }
  }

  # Masters
  set cells {}
  foreach {name count} $spare_island {
    set flavor [expr {[string match DFF* $name] ? $spare_flop_flavor : $spare_flavor}]
    set master [$db findMaster ${name}_ASAP7_75t_$flavor]
    if {$master eq "NULL"} { error "spares: no master ${name}_ASAP7_75t_$flavor" }
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list [string tolower $name]_$index $master]
    }
  }
  set tie_master [$db findMaster ${spare_tie}_ASAP7_75t_$spare_flavor]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

  # Islands
  set island 0
  set spares {}
  foreach place $places {
    lassign $place x y
    set prefix spare_$island
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    set tie_net [odb::dbNet_create $block ${prefix}_tie_low]
    [$tie findITerm L] connect $tie_net
    set island_cells [list $tie]
    foreach cell $cells {
      lassign $cell suffix master
      set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        if {[$mterm getIoType] ne "INPUT"} continue
        [$inst findITerm [$mterm getName]] connect $tie_net
      }
      lappend island_cells $inst
    }
    $tie_net setDoNotTouch 1
    set width 0
    foreach inst $island_cells { incr width [[$inst getMaster] getWidth] }
    set left [expr {$x - $width / 2}]
    set left [expr {$core_left + (($left - $core_left) / $site_width) * $site_width}]
    set bottom [expr {$core_bottom + (($y - $core_bottom) / $row_height) * $row_height}]
    foreach inst $island_cells {
      $inst setLocation $left $bottom
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      incr left [[$inst getMaster] getWidth]
      lappend spares $inst
    }
    incr island
  }
  global_connect
  puts "spares: $island islands, [llength $spares] cells"
  return $spares
}

# Spares stay where the detailed placer put them
proc fix_spares {spares} {
  foreach inst $spares {
    $inst setPlacementStatus FIRM
  }
}
