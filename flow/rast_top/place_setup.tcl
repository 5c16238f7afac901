# a first placement gives the pins their order, then the port buffers sit
# beside their pins, fixed, before the placement that counts
set top_density [expr {max($density, $top_place_density)}]
puts [format "top placement density %.3f" $top_density]
global_placement -skip_io -density $top_density -pad_left $place_pad -pad_right $place_pad
source flow/rast_top/pins.tcl
buffer_ports -buffer_cell $buffer_cell

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core [$block getCoreArea]
set next_x {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    continue
  }
  set pin_box [$bterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set row [expr {max(0, ($pin_y - [$core yMin]) / $row_height)}]
  set y [expr {[$core yMin] + $row * $row_height}]
  set width [[$buffer getMaster] getWidth]
  if {$pin_x <= [$core xMin]} {
    set key w$row
    set x [expr {[dict exists $next_x $key] ? [dict get $next_x $key] : [$core xMin]}]
    dict set next_x $key [expr {$x + $width}]
  } elseif {$pin_x >= [$core xMax]} {
    # lane packer outputs run east on M6 over their row and are driven for
    # that load by the lane itself, so repair leaves these wires unbuffered
    if {[string match pack_* [$bterm getName]]} {
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 1
        }
      }
    }
    set key e$row
    set x [expr {[dict exists $next_x $key] ? [dict get $next_x $key] : [$core xMax]} - $width]
    dict set next_x $key $x
  } elseif {$pin_y <= [$core yMin]} {
    set key s$row
    set x [expr {[dict exists $next_x $key] ? [dict get $next_x $key] : $pin_x}]
    dict set next_x $key [expr {$x + $width}]
  } else {
    set row [expr {([$core yMax] - [$core yMin]) / $row_height - 1}]
    set y [expr {[$core yMin] + $row * $row_height}]
    set key n$row
    set x [expr {[dict exists $next_x $key] ? [dict get $next_x $key] : $pin_x}]
    dict set next_x $key [expr {$x + $width}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
source flow/rast_top/repeaters.tcl
set inserted 0
foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "rast_lane"} {
    continue
  }
  foreach iterm [$lane getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [string match pack_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      incr inserted [repeat_lane_output $lane $iterm [port_buffer_of $lane [$iterm getNet]]]
    }
  }
}
puts "inserted $inserted packer output repeaters"

# attribute bus from stage 1 to stage 2
source $::env(OUTLINE)
set inserted 0
foreach inst [$block getInsts] {
  if {[regexp {^u_attr_south/} [string map {\\ {}} [$inst getName]]] && [string match SDFH* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm QN] getNet]
    if {$net ne "NULL"} {
      incr inserted [repeat_across_rows $inst $net]
    }
  }
}
puts "inserted $inserted attribute bus repeaters"
move_off_macros
join_regions
keep_walker_band
detailed_placement
foreach inst [$block getInsts] {
  if {[string match rpt_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    continue
  }
  if {[string match BUF* [[$inst getMaster] getName]] && [$inst isPlaced]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
        $inst setPlacementStatus FIRM
        break
      }
    }
  }
}
global_placement -density $top_density -pad_left $place_pad -pad_right $place_pad
reset_line
