# Global route of the top, with threshold swaps on the router's
# parasitics.
#
# The placement estimate puts every signal wire on M5, where the router
# puts the walker's and the issue unit's short nets on M2 to M4 and detours
# around the congested edges: on the sixth pass's tree database a global
# route of two rounds gave -127.1 ps where placement parasitics gave
# -13.1 ps, with 287 of the walker's endpoints missing (runs record of the
# sixth pass). The tree stage swapped to SLVT the worst path of each
# endpoint under its margin; the other paths into the same endpoints,
# slower once routed, kept their LVT cells. Here, after the route, every LVT
# cell on any of the worst paths into an endpoint under the margin takes
# its SLVT twin, which has the same footprint and pins, so the route stays
# valid and no cell moves.
#
# The lane's global-route stage (flow/groute.tcl) repairs after the route
# with the incremental router open. On the top that repair did not finish:
# with the router opened twice (by the stage and by the resizer) it had not
# left its first iteration after 40 minutes (sixth pass), and with only the
# resizer's own incremental route, after ten overflow rounds, it took
# 2 h 51 min (seventh pass). This stage routes, swaps and reports; sizing,
# buffering and hold are left to the ECO stage on the routed database.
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
source flow/rast_top/groute_layers.tcl
source flow/legalize.tcl
set max_displacement $tree_max_displacement
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# swap margin on the router's estimate (ps), worst paths read per endpoint,
# passes, and the share of SLVT cells at which the swaps stop (the
# specification allows 35%)
set swap_margin 30.0
set swap_paths_per_endpoint 20
set swap_passes 3
set swap_share_limit 0.30

proc slvt_share {} {
  set std_cells 0
  set slvt_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr std_cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_cells
    }
  }
  return [list $slvt_cells $std_cells]
}

# one pass: every LVT cell, clock cells aside, on the worst paths into each
# endpoint under the margin; returns the number swapped
proc slvt_pass {margin paths_per_endpoint} {
  set swap_cells {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 \
      -endpoint_path_count $paths_per_endpoint -slack_max $margin] {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} {
        continue
      }
      set name [get_full_name $cell]
      set master [get_property [get_lib_cells -of_objects $cell] name]
      if {![string match *_ASAP7_75t_L $master] || [string match clk_* $name]} {
        continue
      }
      dict set swap_cells $name $master
    }
  }
  set swapped 0
  dict for {name master} $swap_cells {
    set twin [string range $master 0 end-1]SL
    set lib_cell [get_lib_cells -quiet */$twin]
    if {$lib_cell eq ""} {
      continue
    }
    replace_cell [get_cells $name] [lindex $lib_cell 0]
    incr swapped
  }
  return $swapped
}

proc slvt_swaps {label} {
  global swap_margin swap_paths_per_endpoint swap_passes swap_share_limit reports
  set channel [open $reports/groute_swaps.txt a]
  for {set pass 0} {$pass < $swap_passes} {incr pass} {
    lassign [slvt_share] slvt_cells std_cells
    if {$slvt_cells > $swap_share_limit * $std_cells} {
      puts $channel [format "%s pass %d: stopped at %d of %d cells SLVT" $label $pass $slvt_cells $std_cells]
      break
    }
    set before [sta::worst_slack_cmd max]
    set swapped [slvt_pass $swap_margin $swap_paths_per_endpoint]
    estimate_parasitics -global_routing
    set after [sta::worst_slack_cmd max]
    lassign [slvt_share] slvt_cells std_cells
    set line [format "%s pass %d: %d cells swapped, worst setup %.1f -> %.1f ps, %d of %d cells SLVT (%.1f%%)" \
      $label $pass $swapped [expr {$before * 1e12}] [expr {$after * 1e12}] $slvt_cells $std_cells \
      [expr {100.0 * $slvt_cells / $std_cells}]]
    puts $line
    puts $channel $line
    if {$swapped == 0} {
      break
    }
  }
  close $channel
}

proc report_stage {file} {
  tee -file $file {report_worst_slack -max -digits 1}
  tee -file $file -append {report_tns -max -digits 1}
  tee -file $file -append {report_worst_slack -min -digits 1}
}

# Overflow rounds, and the router's timing options. The sixth pass's
# fifteen rounds took 1 h 47 min, the last five about 17 min each, and its
# overflow rose from 316 after round 10 to 365 at the end, while the
# estimate fell from -127.1 ps after two rounds to -452.6 ps: the later
# rounds' detours cost most of the gap. The worst tenth of the nets by slack
# keep their routes in the overflow rounds (-critical_nets_percentage), and
# critical nets go to the less resistive layers (-resistance_aware); on the
# sixth pass's tree database, two rounds with these gave a TNS of -28.7 ns
# against -38.7 ns without.
set top_groute_rounds 10
set top_critical_nets 10

source flow/rast_top/report_classes.tcl

file delete -force $reports/groute_swaps.txt
global_route -congestion_iterations $top_groute_rounds -allow_congestion \
  -critical_nets_percentage $top_critical_nets -resistance_aware \
  -congestion_report_file $reports/groute_congestion.rpt -congestion_report_iter_step 5 -verbose
estimate_parasitics -global_routing
report_stage $reports/groute_before_swaps.txt
report_classes $reports/groute_classes_before.txt

# No repair here: the resizer reroutes every net that it changes through
# the incremental router, and on the top after ten overflow rounds its
# repair_design took 2 h 51 min (seventh pass; after two rounds the same repair took 10 min for 169 buffers). The
# tree stage's repair stands, and the slew and capacitance misses that the
# route's parasitics show are listed in groute_timing.txt.
slvt_swaps "after the route"
report_stage $reports/groute_after_swaps.txt

# Sizing is not done here. A trial in a session of its own on this stage's
# database took setup from -172.5 to -96.8 ps, but the sizes grew cells
# past their footprints (269 overlaps), and routing the moved cells' nets
# again with the incremental router stopped with GRT-0183 (runs record of
# the eighth pass). In this session the resizer stopped with EST-0104.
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
