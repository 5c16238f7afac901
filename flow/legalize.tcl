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
  set core [$block getCoreArea]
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
      # a macro against the die edge leaves only the moves into the core
      set inside {}
      foreach {distance location} $moves {
        lassign $location new_x new_y
        if {$new_x >= [$core xMin] && $new_x + [$box getDX] <= [$core xMax] &&
            $new_y >= [$core yMin] && $new_y + [$box getDY] <= [$core yMax]} {
          lappend inside $distance $location
        }
      }
      set best [lindex [lsort -integer -stride 2 -index 0 $inside] 1]
      $inst setLocation {*}$best
      incr moved
      break
    }
  }
  puts "moved $moved cells off macros"
}

# cells that buffering and repair add join no group, and the legalizer keeps
# them out of every region; those that lie in the walker's band, a part of
# the west region or an attribute stage's margin join that region's group,
# and those in a broadcast strip are left to be moved into the free part of
# the channel
proc join_regions {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set name [$region getName]
    if {$name ne "walker" && ![string match west* $name] && ![string match attr_* $name]} {
      continue
    }
    set group [$block findGroup $name]
    foreach box [$region getBoundaries] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  if {![llength $boxes]} {
    return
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
      lassign $region_box x0 y0 x1 y1 group
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "$joined added cells joined the west region and the attribute stages"
}

# The placer lets other cells into the walker's band and walker cells out
# of it, which the legalizer then cannot mend within its reach, so each is
# first moved to the band's nearest edge, inside or outside.
proc keep_walker_band {} {
  set block [ord::get_db_block]
  set region [$block findRegion walker]
  if {$region eq "NULL"} {
    return
  }
  set band [lindex [$region getBoundaries] 0]
  set y0 [$band yMin]
  set y1 [$band yMax]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set x [$box xMin]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inside [expr {$x < [$band xMax] && $y > $y0 && $y < $y1}]
    set member [expr {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq "walker"}]
    if {$member && !$inside} {
      set x [expr {min($x, [$band xMax] - [$box getDX])}]
      set y [expr {min(max([$box yMin], $y0), $y1 - [$box getDY])}]
    } elseif {!$member && $inside && [$inst getGroup] ne "NULL"} {
      set y [expr {$y - $y0 < $y1 - $y ? $y0 - [$box getDY] : $y1}]
    } else {
      continue
    }
    $inst setLocation $x $y
    incr moved
  }
  puts "moved $moved cells to the walker band's edge"
}

# legalization after any stage that adds or resizes cells
proc legalize {} {
  global level max_displacement
  move_off_macros
  join_regions
  keep_walker_band
  detailed_placement -max_displacement [dict get $max_displacement $level]
}
