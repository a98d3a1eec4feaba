# Spare cells for metal-only changes

# Islands of spare gates and flip-flops go over the logic, one in each bin of
# the core that holds enough logic cells at global placement, and a second
# where most of the bin's registers belong to the parser, the frame sums or the
# descriptor with its checksum units. Each island lies as one row segment at the
# centroid of its bin's cells, and every input of it hangs on the island's own
# tie-low cell. The flip-flops are off the clock tree, with the clock pin tied
# low too.
proc insert_spares {} {
  global sram_halo spare_bin spare_min_cells spare_dense_units spare_island spare_flavor spare_flop_flavor spare_tie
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

  # The SRAM field: the box around every SRAM and its halo, and four rows more
  # so that legalization cannot pull an island into the halo. The channels
  # between the SRAMs hold logic but no island, since their rows are narrower
  # than an island. A bin whose centroid falls in the field gets its island
  # just outside the field's nearest edge that has room in the core.
  set halo [expr {round(($sram_halo + 4 * 0.27) * $dbu)}]
  set field {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    set edges [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    if {$field eq ""} {
      set field $edges
    } else {
      set field [list [expr {min([lindex $field 0], [lindex $edges 0])}] [expr {min([lindex $field 1], [lindex $edges 1])}] \
        [expr {max([lindex $field 2], [lindex $edges 2])}] [expr {max([lindex $field 3], [lindex $edges 3])}]]
    }
  }

  # Island places: the centroid of the bin's cells, and for a second island a
  # quarter bin to each side of it
  set places {}
  set moved 0
  foreach key [lsort -dictionary [dict keys $counts]] {
    lassign [dict get $counts $key] cells sum_x sum_y registers dense
    if {$cells < $spare_min_cells} continue
    set x [expr {$sum_x / $cells}]
    set y [expr {$sum_y / $cells}]
    set bin_places [list [list $x $y]]
    if {$registers > 0 && 2 * $dense >= $registers} {
      set bin_places [list [list [expr {$x - $bin / 4}] $y] [list [expr {$x + $bin / 4}] $y]]
    }
    foreach place $bin_places {
      lassign $place x y
      if {$field ne "" && $x > [lindex $field 0] && $x < [lindex $field 2] && $y > [lindex $field 1] && $y < [lindex $field 3]} {
        set place [field_edge $field $x $y $bin]
        incr moved
      }
      lappend places $place
    }
  }
  puts "spares: $moved islands of bins in the SRAM field moved to its edge"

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

# The nearest place outside the field, a quarter bin from its edge, on a side
# that the core extends beyond
proc field_edge {field x y bin} {
  set core [[ord::get_db_block] getCoreArea]
  lassign $field left bottom right top
  set gap [expr {$bin / 4}]
  set best ""
  foreach {side place room} [list \
      left [list [expr {$left - $gap}] $y] [expr {$left - [$core xMin]}] \
      right [list [expr {$right + $gap}] $y] [expr {[$core xMax] - $right}] \
      bottom [list $x [expr {$bottom - $gap}]] [expr {$bottom - [$core yMin]}] \
      top [list $x [expr {$top + $gap}]] [expr {[$core yMax] - $top}]] {
    if {$room < 2 * $gap} continue
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $place
      set best_distance $distance
    }
  }
  return $best
}

# Spares stay where the detailed placer put them
proc fix_spares {spares} {
  foreach inst $spares {
    $inst setPlacementStatus FIRM
  }
}
