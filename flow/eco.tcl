source flow/platform.tcl
source flow/settings/place.tcl
source flow/settings/floorplan.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
read_corners {ss ff}
read_db $level_dir/9_route.odb
set ::clock_tree_built 1
read_flow_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal [dict get $signal_layers $level] -clock [dict get $clock_layers $level]
set_global_routing_layer_adjustment {*}[dict get $layer_adjustment $level]
source flow/legalize.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# cells as routed, to find what the repair touches
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
estimate_parasitics -global_routing
tee -file $reports/eco_before.txt {report_worst_slack -max -digits 1}
tee -file $reports/eco_before.txt -append {report_worst_slack -min -digits 1}
tee -file $reports/eco_before.txt -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin [dict get $hold_margin $level]
legalize

# new, resized and moved cells lose the wires of their nets, which are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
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
global_route -end_incremental -allow_congestion
puts "eco: [dict size $touched] nets to route again"

if {[dict size $touched]} {
  set_thread_count $droute_threads
  detailed_route -droute_end_iter $droute_end_iter -output_drc $reports/eco_drc.rpt -verbose 1
}
global_connect

estimate_parasitics -global_routing
tee -file $reports/eco_after.txt {report_worst_slack -max -digits 1}
tee -file $reports/eco_after.txt -append {report_worst_slack -min -digits 1}
write_db $level_dir/9_eco.odb
