source flow/platform.tcl
set view $::env(VIEW)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir
read_db $::env(VIEW_DB)

# The top's constraints drive every input from a buffer, which
# write_timing_model would count into every arc of the model. The timing
# views read them without their set_driving_cell commands, as the lane's
# views do through ::timing_view.
proc read_sdc_without_drivers {path} {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  set command {}
  foreach line $lines {
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    if {![regexp {^\s*set_driving_cell\s} $command]} {
      append kept $command
    }
    set command {}
  }
  set filtered [file tempfile name .sdc]
  puts -nonewline $filtered $kept
  close $filtered
  read_sdc $name
  file delete $name
}

# abstract, one corner's timing, or one mode's constraints, each in a session of its own
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$level.lef
} elseif {$view in {ss tt ff}} {
  read_libraries $view
  read_spef $::env(VIEW_SPEF)
  set ::clock_tree_built 1
  set ::timing_view 1
  read_sdc_without_drivers constraints/$level.func.sdc
  unset_case_analysis [get_ports scan_en]
  write_timing_model -library_name ${level}_$view -cell_name $level $handoff_dir/${level}_$view.lib
} else {
  # port delays are taken against the register nearest the mean clock
  # arrival at SS and written with that register as reference pin
  read_libraries ss
  read_spef $::env(VIEW_SPEF)
  set ::clock_tree_built 1
  read_sdc constraints/$level.$view.sdc
  write_sdc -no_timestamp -digits 3 $handoff_dir/$level.$view.sdc
}
