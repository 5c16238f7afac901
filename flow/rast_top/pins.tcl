source $::env(OUTLINE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# setup, reset, strap and scan inputs on the west edge, clear of the SRAM
clear_io_pin_constraints
set_io_pin_constraint -region left:* -pin_names [ports_matching \
  {setup_* engine_id* scan_en scan_in*}]
set sram_box {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set sram_box [$inst getBBox]
  }
}
set sram_y0 [expr {[$sram_box yMin] / double($dbu) - 1}]
set sram_y1 [expr {[$sram_box yMax] / double($dbu) + 1}]

# the clock at mid-height, just above the SRAM, so that the tree starts from
# the middle of the west edge
set_io_pin_constraint -region left:$sram_y1-[expr {$sram_y1 + 5}] -pin_names clk

# The reset input at mid-height too, just below the SRAM: it reaches the
# reset register in lane 9's strip, the input stage in the west region and
# both attribute stages, in the south and north margins. Left to the pin
# placer it stood at the north end of the west edge (eighth pass, first
# placement), and its path to attribute stage 1 ran 664 um south through
# the wire buffers that repair put in (seventh pass, -64.2 ps at the global
# route).
set_io_pin_constraint -region left:[expr {$sram_y0 - 5}]-$sram_y0 -pin_names rst_n

# Each row's packer ports and scan outputs sit on the east edge in the order
# of their lane pins, spread evenly over the row, so that the wires run east
# on M6 with small jogs. Placed by the pin placer they had bunched in the
# lower third of each row, as the lane's own pins do, and overflowed M6 there.
proc top_port {name k} {
  if {[regexp {^pack_data\[(\d+)\]$} $name -> bit]} {
    return pack_data\[[expr {320 * $k + $bit}]\]
  }
  if {[regexp {^scan_out\[(\d+)\]$} $name -> j]} {
    return scan_out\[[expr {2 * $k + $j}]\]
  }
  return $name\[$k\]
}
set lane_pins {}
foreach mterm [[[ord::get_db] findMaster rast_lane] getMTerms] {
  set name [$mterm getName]
  if {![string match pack_* $name] && ![string match scan_out* $name]} {
    continue
  }
  set box [$mterm getBBox]
  lappend lane_pins [list $name [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set die_east [expr {[[$block getDieArea] xMax] / double($dbu)}]
set pin_pitch 0.048
set pin_offset 0.012
for {set row 0} {$row < 4} {incr row} {
  set keyed {}
  foreach pin $lane_pins {
    lassign $pin name y
    for {set column 0} {$column < 4} {incr column} {
      lappend keyed [list $y $column [top_port $name [expr {4 * $row + $column}]]]
    }
  }
  set ordered [lsort -real -index 0 [lsort -integer -index 1 $keyed]]
  set y0 [expr {$margin_y + $row * ($lane_height + $channel_y) + 1.0}]
  set step [expr {($lane_height - 2.0) / ([llength $ordered] - 1)}]
  set index 0
  foreach item $ordered {
    set y [expr {$y0 + $index * $step}]
    set y [expr {round(($y - $pin_offset) / $pin_pitch) * $pin_pitch + $pin_offset}]
    place_pin -pin_name [lindex $item 2] -layer M4 -location [list $die_east $y] \
      -pin_size {0.240 0.024} -force_to_die_boundary
    incr index
  }
}

# attribute bus across the block above the west lane column
set attr_x0 [expr {$region_width + $channel_x}]
set attr_x1 [expr {$attr_x0 + $lane_width}]
set_io_pin_constraint -region bottom:$attr_x0-$attr_x1 -pin_names [ports_matching {attr_in_*}]
set_io_pin_constraint -region top:$attr_x0-$attr_x1 -pin_names [ports_matching {attr_out_*}]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks \
  -corner_avoidance 2 -exclude left:$sram_y0-$sram_y1
