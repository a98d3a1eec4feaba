# Metal-only changes: spare cells found by query, rewired, and the touched nets routed again

# Every cell with its master, place and orientation, fill included
proc record_start_state {} {
  global fix_start fix_touched fix_used
  set fix_start [dict create]
  set fix_touched [dict create]
  set fix_used {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set fix_start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  puts "metal fix: [dict size $fix_start] cells at the start"
}

# Registers by their RTL name, without the cell's suffix and the escapes that
# the database keeps in the name
proc register_names {} {
  global fix_registers
  if {[info exists fix_registers]} { return $fix_registers }
  set fix_registers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regsub {\$_[A-Z0-9]+_[A-Z0-9_]*$} $name "" base]} {
      dict set fix_registers [string map {\\ ""} $base] $inst
    }
  }
  return $fix_registers
}

proc fix_register {name} {
  set registers [register_names]
  if {![dict exists $registers $name]} { error "metal fix: no register $name" }
  return [dict get $registers $name]
}

proc stage_registers {pattern} {
  set found [dict values [dict filter [register_names] key $pattern]]
  if {$found eq ""} { error "metal fix: no register matches $pattern" }
  return $found
}

# Places in database units
proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc centroid {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [location $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

proc midpoint {a b} {
  list [expr {([lindex $a 0] + [lindex $b 0]) / 2}] [expr {([lindex $a 1] + [lindex $b 1]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc nearest {insts point} {
  set best ""
  foreach inst $insts {
    set gap [distance [location $inst] $point]
    if {$best eq "" || $gap < $best_gap} {
      set best $inst
      set best_gap $gap
    }
  }
  return $best
}

# A spare is unused while every input hangs on its island's tie net and no
# output drives a net
proc spare_unused {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isClocked]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match spare_*_tie_low [$net getName]]} { return 0 }
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc spares_of_kind {kind} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    if {![string match ${kind}_ASAP7_75t_* [[$inst getMaster] getName]]} continue
    lappend found $inst
  }
  return $found
}

# The nearest unused spare of a kind to a point. With leaves given, only a
# spare within reach of one of them is taken.
proc take_spare {kind point {leaves ""} {reach 0}} {
  global fix_used
  set free {}
  foreach inst [spares_of_kind $kind] {
    if {$inst in $fix_used} continue
    if {![spare_unused $inst]} continue
    if {$leaves ne "" && [microns [leaf_gap $leaves $inst]] > $reach} continue
    lappend free $inst
  }
  if {$free eq ""} { error "metal fix: no unused $kind spare left" }
  set inst [nearest $free $point]
  lappend fix_used $inst
  puts [format "metal fix: %s for %s, %.1f um from its point" [$inst getName] $kind \
    [microns [distance [location $inst] $point]]]
  return $inst
}

proc touch {net} {
  global fix_touched
  if {$net ne "NULL"} { dict set fix_touched [$net getName] $net }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  touch $net
  return $net
}

proc output_net {register} {
  set net [[$register findITerm QN] getNet]
  if {$net eq "NULL"} { error "metal fix: [$register getName] drives no net" }
  return $net
}

proc clock_net {register} {
  set net [[$register findITerm CLK] getNet]
  if {$net eq "NULL"} { error "metal fix: [$register getName] has no clock" }
  return $net
}

# The clock gate above a register: up its clock net through the tree's
# buffers and inverters to the first clock gate
proc clock_gate_of {register} {
  set net [clock_net $register]
  for {set level 0} {$level < 64} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return $inst }
    if {![regexp {^(BUF|INV|CKINV)} $master]} break
    set net [[$inst findITerm A] getNet]
  }
  error "metal fix: no clock gate above [$register getName]"
}

# Leaf nets below a clock gate: the nets of its tree that reach register
# clock pins, each with its sinks. A finer gate below ends the search, since
# its registers have an enable of their own.
proc clock_leaves {gate} {
  set leaves [dict create]
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {$queue ne ""} {
    set queue [lassign $queue net]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && ![$iterm isClocked]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} $master]} {
        lappend sinks $inst
      } elseif {[regexp {^(BUF|INV|CKINV)} $master] && [[$iterm getMTerm] getName] eq "A"} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
    if {$sinks ne ""} { dict set leaves $net $sinks }
  }
  return $leaves
}

# Distance from a cell to the nearest register on any of the leaves
proc leaf_gap {leaves inst} {
  set point [location $inst]
  set best ""
  dict for {net sinks} $leaves {
    set gap [distance [location [nearest $sinks $point]] $point]
    if {$best eq "" || $gap < $best} { set best $gap }
  }
  return $best
}

# The leaf of a gate whose nearest register is closest to a spare flip-flop,
# which keeps the new clock wire short
proc nearest_leaf {leaves flop limit} {
  set point [location $flop]
  set best ""
  dict for {net sinks} $leaves {
    set gap [distance [location [nearest $sinks $point]] $point]
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  if {$best eq "" || [microns $best_gap] > $limit} {
    error "metal fix: no leaf within $limit um of [$flop getName]"
  }
  puts [format "metal fix: %s on leaf %s, %.1f um from its nearest register" [$flop getName] [$best getName] [microns $best_gap]]
  return $best
}

# One pin from its net to another. Spares and their tie nets are dont_touch,
# which also bars a change of their connections, so the mark is lifted for it.
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "metal fix: [$inst getName] has no pin $pin" }
  set old [$iterm getNet]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    touch $old
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  touch $net
}

proc report_spares_used {file} {
  global fix_used
  set out [open $file w]
  puts $out "spare\tmaster\tx_um\ty_um"
  foreach inst $fix_used {
    lassign [location $inst] x y
    puts $out [format "%s\t%s\t%.2f\t%.2f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
  }
  puts $out ""
  puts $out "kind\tused\tleft"
  set kinds [dict create]
  set left [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    regsub {_ASAP7_75t_.*} [[$inst getMaster] getName] "" kind
    dict incr kinds $kind 0
    if {[spare_unused $inst]} { dict lappend left $kind $inst }
  }
  foreach kind [lsort [dict keys $kinds]] {
    set unused [expr {[dict exists $left $kind] ? [llength [dict get $left $kind]] : 0}]
    set used 0
    foreach inst $fix_used {
      if {[string match ${kind}_ASAP7_75t_* [[$inst getMaster] getName]]} { incr used }
    }
    puts $out "$kind\t$used\t$unused"
  }
  close $out
  puts "metal fix: [llength $fix_used] spares used"
}

# Worst setup at SS and hold at FF through every net that the fix made
proc report_fix_paths {file} {
  global fix_touched
  set out [open $file w]
  close $out
  foreach name [lsort [dict keys $fix_touched]] {
    if {![string match remote_offload_* $name]} continue
    set net [get_nets $name]
    report_checks -path_delay max -corner ss -through $net -format full_clock_expanded -digits 1 >> $file
    report_checks -path_delay min -corner ff -through $net -format full_clock_expanded -digits 1 >> $file
  }
  set worst_slacks [dict create]
  foreach {kind corner} {max ss min ff} {
    set worst ""
    foreach name [dict keys $fix_touched] {
      if {![string match remote_offload_* $name]} continue
      set path [find_timing_paths -path_delay $kind -corner $corner -through [get_nets $name]]
      if {$path eq ""} continue
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    puts "metal fix: worst $kind slack through the fix's nets at [string toupper $corner]: $worst"
    dict set worst_slacks $kind $worst
  }
  return $worst_slacks
}

# The touched nets lose their wires and are routed again, incrementally
proc route_touched_nets {} {
  global fix_touched route_iterations reports stage
  foreach net [dict values $fix_touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "metal fix: [dict size $fix_touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $reports/${stage}_drc.rpt -droute_end_iter $route_iterations -verbose 1
}

# No cell added, removed, moved, flipped or resized
proc check_base_layers {} {
  global fix_start
  set changed 0
  set seen [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    dict set seen $name 1
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $fix_start $name] || [dict get $fix_start $name] ne $now} {
      puts "metal fix: cell $name changed"
      incr changed
    }
  }
  dict for {name state} $fix_start {
    if {![dict exists $seen $name]} {
      puts "metal fix: cell $name removed"
      incr changed
    }
  }
  if {$changed} { error "metal fix: $changed cells of the base layers changed" }
  puts "metal fix: base layers unchanged, [dict size $fix_start] cells"
}
