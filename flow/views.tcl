source flow/platform.tcl
set view $::env(VIEW)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
read_db $::env(VIEW_DB)

# abstract, or one corner's timing in a session of its own, with scan_en free
# so that the shift arcs exist
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
} else {
  read_libraries $view
  if {$::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
  } else {
    source flow/settings/cts.tcl
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer [dict get $clock_rc_layer $level]
    estimate_parasitics -placement
  }
  if {$::env(VIEW_TREE)} {
    set ::clock_tree_built 1
  }
  set ::timing_view 1
  read_sdc constraints/$level.func.sdc
  unset_case_analysis [get_ports scan_en]
  write_timing_model -library_name ${level}_$view -cell_name $level $view_dir/${level}_$view.lib

  # the registers' mean insertion delay, to which the top balances its own
  set channel [open $view_dir/${level}_$view.latency w]
  puts $channel [format %.1f [mean_clock_arrival clk]]
  close $channel
}
