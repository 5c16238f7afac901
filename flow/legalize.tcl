# cells that global placement or repair left over a macro go just past its
# nearest edge, so that legalization need not search far for a row
proc move_off_macros {} {
  global macro_halo
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set gap_x [expr {round([lindex $macro_halo 0] * $dbu)}]
  set gap_y [expr {round([lindex $macro_halo 1] * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [$inst getBBox]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach macro $macros {
      if {$x <= [$macro xMin] || $x >= [$macro xMax] || $y <= [$macro yMin] || $y >= [$macro yMax]} {
        continue
      }
      set moves [list \
        [expr {$x - [$macro xMin]}] [list [expr {[$macro xMin] - $gap_x - [$box getDX]}] [$box yMin]] \
        [expr {[$macro xMax] - $x}] [list [expr {[$macro xMax] + $gap_x}] [$box yMin]] \
        [expr {$y - [$macro yMin]}] [list [$box xMin] [expr {[$macro yMin] - $gap_y - [$box getDY]}]] \
        [expr {[$macro yMax] - $y}] [list [$box xMin] [expr {[$macro yMax] + $gap_y}]]]
      set best [lindex [lsort -integer -stride 2 -index 0 $moves] 1]
      $inst setLocation {*}$best
      incr moved
      break
    }
  }
  puts "moved $moved cells off macros"
}

# cells that buffering and repair add join no group, and the legalizer keeps
# them out of every region; those that lie in the west region, attribute
# bands included, join the west region's group, and those in a broadcast
# strip are left to be moved into the free part of the channel
proc join_regions {} {
  set block [ord::get_db_block]
  set west [$block findGroup west]
  if {$west eq "NULL"} {
    return
  }
  set boxes {}
  foreach region [$block getRegions] {
    if {[$region getName] eq "west" || [string match attr_* [$region getName]]} {
      foreach box [$region getBoundaries] {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced] || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach region_box $boxes {
      lassign $region_box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        $west addInst $inst
        incr joined
        break
      }
    }
  }
  puts "$joined added cells joined the west region"
}

# legalization after any stage that adds or resizes cells
proc legalize {} {
  global level max_displacement
  move_off_macros
  join_regions
  detailed_placement -max_displacement [dict get $max_displacement $level]
}
