source flow/platform.tcl
source flow/settings/place.tcl
source flow/settings/floorplan.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/eco.tcl
read_corners {ss ff}
read_db $level_dir/9_route.odb
set ::clock_tree_built 1
read_flow_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal [dict get $signal_layers $level] -clock [dict get $clock_layers $level]
source flow/legalize.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# cells as routed, to find what the repair touches
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getWidth] [$inst getLocation]]
}

# on a routed database this OpenROAD's resizer stops in the router's
# callbacks (a crash in grt::GlobalRouter::addDirtyNet from
# dbInst::swapMaster, or RSZ-0074 once global routes are rebuilt), so the
# repair runs only where eco_repair is set. Otherwise the routed database
# goes on as it is, and the misses are reported from extracted wires after
# the copy, because extraction drops the router's patches.
set channel [open $reports/eco_status.txt w]
if {!$eco_repair} {
  file copy -force $level_dir/9_route.odb $level_dir/9_eco.odb
  file mtime $level_dir/9_eco.odb [clock seconds]
  puts $channel "eco repair not applied (eco_repair 0): the misses in eco_before.txt stand"
  close $channel
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  tee -file $reports/eco_before.txt {report_worst_slack -max -digits 1}
  tee -file $reports/eco_before.txt -append {report_worst_slack -min -digits 1}
  tee -file $reports/eco_before.txt -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  return
}

# setup by swaps of the same footprint, hold by delay buffers, from
# placement estimates with margins
estimate_parasitics -placement
repair_timing -setup -setup_margin $eco_setup_margin -match_cell_footprint \
  -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
repair_timing -hold -hold_margin $eco_hold_margin
legalize

# new and moved cells lose the wires of their nets
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getWidth] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $channel "eco repair applied: [dict size $touched] nets routed again"
close $channel

# guides for every net; the router keeps the wires that stand and routes the rest
if {[dict size $touched]} {
  set_global_routing_layer_adjustment {*}[dict get $layer_adjustment $level]
  global_route -allow_congestion -congestion_report_file $reports/eco_congestion.rpt
  set_thread_count $droute_threads
  detailed_route -droute_end_iter $droute_end_iter -output_drc $reports/eco_drc.rpt -verbose 1
}
global_connect
write_db $level_dir/9_eco.odb
