source flow/platform.tcl
source flow/settings/place.tcl
source flow/settings/floorplan.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
read_corners {ss ff}
read_db $level_dir/7_cts.odb
set ::clock_tree_built 1
read_flow_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal [dict get $signal_layers $level] -clock [dict get $clock_layers $level]
foreach adjustment [dict get $layer_adjustment $level] {
  set_global_routing_layer_adjustment {*}$adjustment
}
source flow/legalize.tcl
set max_displacement $tree_max_displacement
set_dont_use $dont_use_cells

set groute_args [list -congestion_iterations [dict get $groute_iterations $level]]
if {[dict get $groute_allow_congestion $level]} {
  lappend groute_args -allow_congestion
}
global_route {*}$groute_args -congestion_report_file $reports/groute_congestion.rpt \
  -congestion_report_iter_step 10 -verbose
estimate_parasitics -global_routing
tee -file $reports/groute_before_repair.txt {report_worst_slack -max -digits 1}
tee -file $reports/groute_before_repair.txt -append {report_worst_slack -min -digits 1}

# repair on the routed estimate, then route again: the lane from the start,
# since the incremental router leaves the overflow of the rerouted nets in
# place; the top, whose overflow rounds do not converge, only the nets that
# repair changed
set incremental [dict get $groute_allow_congestion $level]
if {$incremental} {
  global_route -start_incremental
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin {*}[dict get $tree_wire_args $level]
if {[dict get $tree_setup_repair $level]} {
  repair_timing -setup -setup_margin [dict get $tree_setup_margin $level] {*}[dict get $tree_setup_moves $level]
}
if {[dict get $groute_hold_repair $level]} {
  repair_timing -hold -hold_margin [dict get $hold_margin $level]
}
legalize
if {$incremental} {
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/groute_congestion_final.rpt
} else {
  global_route {*}$groute_args -congestion_report_file $reports/groute_congestion_final.rpt -verbose
}

estimate_parasitics -global_routing
tee -file $reports/groute_timing.txt {report_worst_slack -max -digits 1}
tee -file $reports/groute_timing.txt -append {report_tns -max -digits 1}
tee -file $reports/groute_timing.txt -append {report_worst_slack -min -digits 1}
tee -file $reports/groute_timing.txt -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/groute_paths.txt
tee -file $reports/groute_antenna.txt {check_antennas}
tee -file $reports/groute_check.txt {check_placement -verbose}

global_connect
write_db $level_dir/8_groute.odb
