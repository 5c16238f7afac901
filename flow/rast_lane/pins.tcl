set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_height [expr {[$die dy] / double($dbu)}]

# clock at mid west edge
place_pin -pin_name clk -layer M4 -location [list 0 [expr {$die_height / 2}]] \
  -pin_size {0.240 0.024} -force_to_die_boundary

# broadcast, reset, scan and credits to the west; packer port to the east
set_io_pin_constraint -region left:* -pin_names [ports_matching \
  {rst_n lane_id* bcast_* scan_en scan_in*}]
set_io_pin_constraint -region right:* -pin_names [ports_matching {pack_* scan_out*}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 1 -min_distance_in_tracks \
  -corner_avoidance 2
