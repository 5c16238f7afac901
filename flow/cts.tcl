source flow/platform.tcl
source flow/settings/place.tcl
source flow/settings/floorplan.tcl
source flow/settings/cts.tcl
read_corners {ss ff}
read_db $level_dir/6_stitch.odb
read_flow_constraints
source $platform_dir/setRC.tcl
if {[dict get $signal_rc_layer $level] ne ""} {
  set_wire_rc -signal -layer [dict get $signal_rc_layer $level]
}
set_wire_rc -clock -layer [dict get $clock_rc_layer $level]

set_routing_layers -signal [dict get $signal_layers $level] -clock [dict get $clock_layers $level]
source flow/legalize.tcl
set max_displacement $tree_max_displacement

# tree in LVT
set_dont_use $dont_use_cells
set_dont_use *_ASAP7_75t_SL
if {$level eq "rast_top"} {
  source flow/rast_top/clock_tree.tcl
} else {
  clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size [dict get $cts_cluster_size $level] \
    -sink_clustering_max_diameter [dict get $cts_cluster_diameter $level] -repair_clock_nets
  legalize
}

# port delays count from the built tree's mean arrival
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
tee -file $reports/cts_before_repair.txt {report_worst_slack -max -digits 1}
tee -file $reports/cts_before_repair.txt -append {report_worst_slack -min -digits 1}

# setup with SLVT free, then hold at both corners
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use_cells
repair_design -slew_margin $slew_margin -cap_margin $cap_margin {*}[dict get $tree_wire_args $level]
if {[dict get $tree_setup_repair $level]} {
  repair_timing -setup -setup_margin [dict get $tree_setup_margin $level] {*}[dict get $tree_setup_moves $level]
}
repair_timing -hold -hold_margin [dict get $hold_margin $level]
legalize
tee -file $reports/cts_check.txt {check_placement -verbose}

estimate_parasitics -placement
tee -file $reports/cts_timing.txt {report_worst_slack -max -digits 1}
tee -file $reports/cts_timing.txt -append {report_tns -max -digits 1}
tee -file $reports/cts_timing.txt -append {report_worst_slack -min -digits 1}
tee -file $reports/cts_timing.txt -append {report_clock_skew -digits 1}
tee -file $reports/cts_timing.txt -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/cts_hold_paths.txt
tee -file $reports/cts_area.txt {report_design_area}

global_connect
write_db $level_dir/7_cts.odb
