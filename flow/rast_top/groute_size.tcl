# Sizing of the top on its global route's parasitics, in a session of its
# own on the routed and swapped database (flow/rast_top/groute.tcl), and the
# stage's reports.
#
# Sizing keeps the cells' footprints, so that no cell moves and the route
# stays valid: on the seventh pass's route after its swaps, read afresh, it
# took setup from -157.6 to -102.6 ps and TNS from -49.0 to -23.2 ns,
# resizing 2,296 cells (runs record of the seventh pass). Repeaters and
# other nets kept from repair keep their cells. Buffering and hold are left
# to the ECO stage on the routed database.
#
# The library's footprints do not hold the sizes: on the eighth pass the
# sizing grew 635 cells and left 269 overlaps, which the placement check
# failed. The sizing therefore runs with the incremental router open, as
# the ECO stage's does, the resized cells are legalized, and the router
# routes the nets of the cells that moved again when it closes.
source flow/platform.tcl
source flow/settings/place.tcl
source flow/settings/floorplan.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
read_corners {ss ff}
read_db $level_dir/8_groute_route.odb
set ::clock_tree_built 1
read_flow_constraints
source $platform_dir/setRC.tcl
source flow/rast_top/groute_layers.tcl
source flow/legalize.tcl
set max_displacement $tree_max_displacement
set_dont_use $dont_use_cells
source flow/rast_top/report_classes.tcl

# setup margin of the sizing (ps)
set sizing_margin 10.0

global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $sizing_margin -sequence "sizeup,vt_swap,swap" -skip_buffering \
  -skip_gate_cloning -match_cell_footprint -repair_tns 100 -max_passes 3 -verbose
legalize
global_route -end_incremental -congestion_report_file $reports/groute_size_congestion.rpt
estimate_parasitics -global_routing
report_classes $reports/groute_classes.txt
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
