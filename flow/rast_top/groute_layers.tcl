# The top's routing layers and global-route capacity adjustments, read by
# the global-route stage and by the sizing after it
# (flow/rast_top/groute.tcl, flow/rast_top/groute_size.tcl).
set_routing_layers -signal [dict get $signal_layers $level] -clock [dict get $clock_layers $level]
foreach adjustment [dict get $layer_adjustment $level] {
  set_global_routing_layer_adjustment {*}$adjustment
}

source $::env(OUTLINE)

# M2 capacity in the channels between lane rows and in the south and north
# margins, east of the west region, cut by 80%. Over a lane only M6 runs
# horizontally, and the router counts about half of its tracks there: on
# the stitched top its M6 resources are 8.57 M without the lanes and
# 5.29 M with them, 6.02 M with them and no grid, although the lanes'
# abstract blocks only M1 to M5 (scratch routes of the eighth pass). The
# packer outputs' wires that it finds no room for on M6 left their rows
# for M2 in the channels and margins, at four times M6's resistance, with
# two repeater stages of 207 and 226 ps on lane 12's worst output. With the
# cut, a ten-round route of the stitched top on ideal clocks put 13,538 um
# of the packer outputs on M2 instead of 49,007, and their class went from
# 202 endpoints, -126.1 ps and -6.68 ns to 116, -90.1 ps and -2.64 ns; its
# overflow rose from 65 to 427, of which 273 on M6 over the lanes.
set channel_cut_layer M2
set channel_cut 0.8
set cut_x0 [expr {$region_width + $channel_x / 2}]
set cut_x1 [expr {$die_width - 1.0}]
set cut_bands [list [list 1.0 [expr {$margin_y - 1.0}]] \
  [list [expr {$die_height - $margin_y + 1.0}] [expr {$die_height - 1.0}]]]
for {set row 0} {$row < 3} {incr row} {
  set y0 [expr {$margin_y + ($row + 1) * $lane_height + $row * $channel_y}]
  lappend cut_bands [list $y0 [expr {$y0 + $channel_y}]]
}
foreach band $cut_bands {
  set_global_routing_region_adjustment [list $cut_x0 [lindex $band 0] $cut_x1 [lindex $band 1]] \
    -layer $channel_cut_layer -adjustment $channel_cut
}
