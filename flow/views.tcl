source flow/platform.tcl
set view $::env(VIEW)
read_db $level_dir/5_place.odb

# abstract, or one corner's timing in a session of its own
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/$level.lef
} else {
  read_libraries $view
  set ::timing_view 1
  read_sdc constraints/$level.func.sdc
  unset_case_analysis [get_ports scan_en]
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  write_timing_model -library_name ${level}_$view -cell_name $level $level_dir/${level}_$view.lib
}
