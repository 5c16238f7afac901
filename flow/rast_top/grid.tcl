source flow/platform.tcl
read_db $level_dir/3_floorplan.odb
source $::env(OUTLINE)
source flow/settings/floorplan.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5 straps for the top's own rows, sparse M6 and M7 over the west
# region so that the walker's band keeps its tracks, and a wide M8/M9 mesh
# fed on M9
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
# A pair of M5 straps in each vertical channel over the column of packer
# repeaters at its west rows (flow/rast_top/repeaters.tcl), at the lane
# pitch. The pitch-5.4 straps fall where the lane pitch puts them, and in
# the channel east of the third column the nearest one to the repeaters
# stood 4.2 um east of them (one at 369.4 um ends outside the rows): on the
# tenth run's final database, with BUFx12f repeaters, the worst drop of the
# top was 2.83% on VDD and 3.38% on VSS at those repeaters (sign-off ir),
# fed along the M1 and M2 rails.
lassign $macro_halo halo_x halo_y
set channel_pitch [expr {$lane_width + $channel_x}]
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set channel_strap_offset [expr {fmod($region_width + $channel_x + $lane_width + $halo_x + 0.3 - $core_x0, $channel_pitch)}]
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $channel_pitch -offset $channel_strap_offset
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.128 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 4.25 -pitch 12.5 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 10.5 -pitch 25.0 -offset 10.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# cut pitches keep the V6 and V8 arrays to the deck's spacing
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# The lanes draw most of the current and take it from their M5 pins, so
# over them M6 is dense and M7 dense too. With the top's sparse straps the
# drop was 7.3% at every lane. M7 is no wider than the deck's 0.64 um
# (M7.W.2): straps of 2.0 um every 10.8 um gave 227 violations on the tenth
# run's GDS, so four 0.544 um pairs take their place, a little more metal.
define_pdn_grid -name lanes -macro -cells rast_lane -voltage_domains CORE
add_pdn_stripe -grid lanes -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid lanes -layer M7 -width 0.544 -spacing 0.128 -pitch 2.7 -offset 1.35
add_pdn_connect -grid lanes -layers {M5 M6}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid lanes -layers {M7 M8}

# the SRAM's M4 supply pins get M5 straps of their own
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
pdngen

tee -file $reports/grid_check.txt {check_power_grid -net VDD}
tee -file $reports/grid_check.txt -append {check_power_grid -net VSS}

# M6 over the east lane of each row: tracks left to the lane outputs
set m6 [[ord::get_db_tech] findLayer M6]
set track_pitch 0.064
set track_offset 0.016
set spacing [expr {[$m6 getSpacing] / double($dbu)}]
set half_track [expr {[$m6 getWidth] / 2.0 / $dbu}]
set lane_x0 [expr {$region_width + $channel_x + 3 * ($lane_width + $channel_x)}]
set lane_x1 [expr {$lane_x0 + $lane_width}]
set straps {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M6"} {
        continue
      }
      if {[$wire xMax] / double($dbu) <= $lane_x0 || [$wire xMin] / double($dbu) >= $lane_x1} {
        continue
      }
      lappend straps [list [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
    }
  }
}
set outputs 0
foreach bterm [[[ord::get_db] findMaster rast_lane] getMTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [string match pack_* [$bterm getName]]} {
    incr outputs
  }
}
set wires [expr {3 * $outputs + 10}]
set channel [open $reports/grid_m6_tracks.txt w]
puts $channel "row  tracks  under straps  free  lane outputs and others  share of free"
for {set row 0} {$row < 4} {incr row} {
  set y0 [expr {$margin_y + $row * ($lane_height + $channel_y)}]
  set y1 [expr {$y0 + $lane_height}]
  set tracks 0
  set blocked 0
  for {set y [expr {ceil(($y0 - $track_offset) / $track_pitch) * $track_pitch + $track_offset}]} {$y < $y1} {set y [expr {$y + $track_pitch}]} {
    incr tracks
    foreach strap $straps {
      lassign $strap low high
      if {$y + $half_track + $spacing > $low && $y - $half_track - $spacing < $high} {
        incr blocked
        break
      }
    }
  }
  set free [expr {$tracks - $blocked}]
  puts $channel [format "%3d  %6d  %12d  %4d  %23d  %12.1f%%" $row $tracks $blocked $free $wires [expr {100.0 * $wires / $free}]]
}
close $channel

write_db $level_dir/4_grid.odb
