source flow/platform.tcl
source flow/settings/route.tcl
read_libraries ss
set_thread_count $droute_threads
read_db $level_dir/8_groute.odb
set_routing_layers -signal [dict get $signal_layers $level] -clock [dict get $clock_layers $level]
detailed_route -droute_end_iter $droute_end_iter -output_drc $reports/droute_drc.rpt -verbose 1
tee -file $reports/droute_antenna.txt {check_antennas}

write_db $level_dir/9_route.odb
