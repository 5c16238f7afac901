source flow/platform.tcl
source flow/settings/floorplan.tcl
read_db $level_dir/2_scan.odb
source $::env(OUTLINE)

# outline
set core_x 1.08
set core_y 0.54
initialize_floorplan -site $site \
  -die_area [list 0 0 $lane_width $lane_height] \
  -core_area [list $core_x $core_y [expr {$lane_width - $core_x}] [expr {$lane_height - $core_y}]]
source $platform_dir/openRoad/make_tracks.tcl

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# pins
source flow/rast_lane/pins.tcl

tee -file $reports/floorplan_area.txt {report_design_area}
write_db $level_dir/3_floorplan.odb
