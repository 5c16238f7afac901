source $::env(OUTLINE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# setup, reset, strap and scan inputs on the west edge, clear of the SRAM
clear_io_pin_constraints
set_io_pin_constraint -region left:* -pin_names [ports_matching \
  {setup_* rst_n engine_id* scan_en scan_in*}]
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

# each lane's packer port in its row's band on the east edge
for {set row 0} {$row < 4} {incr row} {
  set names {}
  for {set k [expr {4 * $row}]} {$k < 4 * $row + 4} {incr k} {
    lappend names pack_valid\[$k\] pack_ready\[$k\]
    for {set bit [expr {320 * $k}]} {$bit < 320 * $k + 320} {incr bit} {
      lappend names pack_data\[$bit\]
    }
  }
  set y0 [expr {$margin_y + $row * ($lane_height + $channel_y)}]
  set_io_pin_constraint -region right:$y0-[expr {$y0 + $lane_height}] -pin_names $names
}

# scan outputs east, in the middle channel
set y0 [expr {$margin_y + 2 * $lane_height + $channel_y}]
set_io_pin_constraint -region right:$y0-[expr {$y0 + $channel_y}] -pin_names [ports_matching {scan_out*}]

# attribute bus across the block above the west region
set_io_pin_constraint -region bottom:0-$region_width -pin_names [ports_matching {attr_in_*}]
set_io_pin_constraint -region top:0-$region_width -pin_names [ports_matching {attr_out_*}]

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 1 -min_distance_in_tracks \
  -corner_avoidance 2 -exclude left:$sram_y0-$sram_y1
