# ECO of the top on its routed database, in one round: setup by threshold
# swaps, sizing and pin swaps, hold by delay cells in one batch, then the
# new and changed cells legalized and their nets routed again in one
# incremental pass.
#
# The shared ECO stage (flow/eco.tcl) serves the lane and is hashed into the
# lane's stamps, so the top's differences stand here: pin swaps, nets
# renamed before extraction, long nets kept as routed, and the class report
# of the global-route stage written before and after.
source flow/platform.tcl
source flow/settings/place.tcl
source flow/settings/floorplan.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/settings/eco.tcl

# setup moves on the top: pin swaps as well, which keep a cell in place
set eco_top_setup_moves vt_swap,sizeup,swap
read_corners {ss ff}
read_db $level_dir/9_route.odb
set ::clock_tree_built 1
read_flow_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal [dict get $signal_layers $level] -clock [dict get $clock_layers $level]
source flow/legalize.tcl
source flow/rast_top/report_classes.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set channel [open $reports/eco_status.txt w]
fconfigure $channel -buffering line

# A backslash is kept in a name only before a bracket, a dot or a slash: the
# SPEF reader stops at any other escape, and the top's packer repeaters were
# named from escaped lane names (rpt_g_lane\_0\__u_lane_...).
foreach object [concat [$block getNets] [$block getInsts]] {
  set name [$object getName]
  set clean [regsub -all {\\([^\[\]./])} $name {\1}]
  if {$clean ne $name} {
    $object rename $clean
  }
}

# A SPEF names a net's inner nodes NET:INDEX, and the reader takes
# NAME:INDEX for a pin where an instance has the net's name, which drops that
# net's parasitics: the clock tree's tap and delay nets (clk_walker_tap,
# clk_leaf_delay_*) and the scan wires lost theirs in the first ECO run. Such
# nets get a suffix, as in the final stage.
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
  }
}

# extract_parasitics leaves the timing without wires in this OpenROAD, so the
# extracted parasitics are read back from SPEF for each corner
proc extract_to {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef -corner ss $spef
  read_spef -corner ff $spef
}

proc report_timing_to {file} {
  tee -file $file {report_worst_slack -max -digits 1}
  tee -file $file -append {report_tns -max -digits 1}
  tee -file $file -append {report_worst_slack -min -digits 1}
  tee -file $file -append {report_tns -min -digits 1}
  tee -file $file -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
}

# extracted parasitics for the repair, with each wire copied beforehand and
# put back afterwards to keep the patches
set routed {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set copy [odb::dbWire_create $block]
    $copy append $wire
    dict set routed [$net getName] $copy
  }
}
extract_to $level_dir/9_route.spef
dict for {name copy} $routed {
  set net [$block findNet $name]
  odb::dbWire_destroy [$net getWire]
  $copy attach $net
}
report_timing_to $reports/eco_before.txt
report_classes $reports/eco_classes_before.txt

# a layout that the extracted timing passes goes on as routed
if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0} {
  file copy -force $level_dir/9_route.odb $level_dir/9_eco.odb
  file mtime $level_dir/9_eco.odb [clock seconds]
  puts $channel "eco repair not needed: no setup or hold miss in eco_before.txt"
  close $channel
  return
}

# A threshold swap keeps the cell's pins, so the cell keeps its wires. A
# pin swap keeps the cell but exchanges the nets on two inputs, whose wires
# then end at the wrong pins, so a cell's state holds its pins' nets too.
proc cell_state {inst} {
  regsub {_(L|SL)$} [[$inst getMaster] getName] {} master
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return [list $master [$inst getLocation] $nets]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# the resizer's edits reach the global router through its callbacks, which
# crash in addDirtyNet unless an incremental route is open. Rebuilding the
# global routes instead ends the repair in RSZ-0074.
# Long nets keep their wires: nets of the channels and margins (packer
# outputs and their repeaters, the broadcast, the copies' outputs, scan
# joins, the attribute stages' runs) were routed by ten rounds of the
# global router, and once cut, the incremental route put them on detours.
# In the first ECO run on the eighth pass, a resized packer repeater's net
# grew to 83.7 fF (560 ps) and a buffer that repair_design put on a copy's
# output drove 129.8 fF (1,186 ps at the next stage), and the two classes
# went from -148.7 ps to -720.8 and -719.4 ps. Every net whose pins span
# more than eco_long_net_um, and every cell on one, is left untouched, and
# so is every net of a channel repeater (rpt_*): their hops span 100 to 111
# um, and the ECO of the eleventh run sized and moved packer repeaters, the
# incremental route took one hop from 3.8 to 7.7 kOhm, and the packer
# outputs went from -177.5 to -364.0 ps at SS. A bound of 80 um instead kept
# 12,749 nets and 22,550 cells, the walker's among them.
set eco_long_net_um 120.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set long_nets {}
set kept_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL}} {
    continue
  }
  set box [$net getTermBBox]
  set repeater 0
  foreach iterm [$net getITerms] {
    if {[string match rpt_* [[$iterm getInst] getName]]} {
      set repeater 1
      break
    }
  }
  if {!$repeater && ([$box dx] + [$box dy]) / double($dbu) <= $eco_long_net_um} {
    continue
  }
  dict set long_nets [$net getName] 1
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      dict set kept_cells [$inst getName] 1
      $inst setDoNotTouch 1
    }
  }
}
puts $channel "long nets kept: [dict size $long_nets], cells on them kept: [dict size $kept_cells]"

# The incremental route takes -allow_congestion from its start: without it the
# ninth pass's ECO stopped in GRT-0232 after legalizing 28,419 cells.
source flow/rast_top/groute_layers.tcl
global_route -start_incremental -allow_congestion

# The scan flops are out of the resizer's reach (the platform's dont_use
# list holds SDF*), so a register never grows: on the global route of the
# BUFx12f pass the walker's worst path starts at an SDFHx1 whose output
# drives 22.1 fF in 173.5 ps with a 285 ps slew at SS. Every scan flop that
# launches a path under the setup margin takes the x4 size of its threshold,
# which gave the best output slack of the three larger sizes on each flop
# tried; a flop whose output slack is worse after the swap goes back. A
# trial of every size a flop ran for hours on the top, since each swap
# updates the whole timing graph. The wider cells move their neighbours at
# the legalization below, and the nets of both are routed again.
proc flop_output_slack {inst} {
  set worst 1e30
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
  }
  return $worst
}
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x[1-3]_(ASAP7_75t_\w+)$} $master -> kind suffix]
      || [$inst isDoNotTouch]} {
    continue
  }
  set slack [flop_output_slack $inst]
  if {$slack < $eco_setup_margin} {
    lappend flops [list $inst $master SDF${kind}x4_$suffix $slack]
  }
}
foreach flop $flops {
  lassign $flop inst master larger
  replace_cell [$inst getName] $larger
}
set flops_sized 0
foreach flop $flops {
  lassign $flop inst master larger slack
  if {[flop_output_slack $inst] < $slack} {
    replace_cell [$inst getName] $master
  } else {
    incr flops_sized
  }
}
puts $channel "scan flops sized up for setup: $flops_sized of [llength $flops]"

# After replace_cell the timer kept stale slacks on the swapped flops' scan
# enables, which dropped the 10-cycle exception from scan_en (a ghost of
# -2,739 ps at u_walker.a1[8]/SE in a trial on the eighth pass), so the
# arrivals are computed afresh.
sta::arrivals_invalid

# Setup by threshold swaps, sizing and pin swaps. There is no slew repair
# here: the pins over the limit lie on the kept long nets, and repair_design
# stopped with RSZ-3006 where it tried to buffer in front of a kept cell.
repair_timing -setup -setup_margin $eco_setup_margin -sequence $eco_top_setup_moves

# The kept cells take a threshold swap only, which keeps their footprint,
# pins and wires: every kept cell of L or R threshold whose output slack is
# under the setup margin takes the SL cell of the same size.
set kept_swapped 0
foreach name [dict keys $kept_cells] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]
      || [[$inst getMaster] isSequential]
      || [llength [get_lib_cells -quiet */${stem}SL]] == 0} {
    continue
  }
  if {[flop_output_slack $inst] < $eco_setup_margin} {
    $inst setDoNotTouch 0
    replace_cell $name ${stem}SL
    $inst setDoNotTouch 1
    incr kept_swapped
  }
}
puts $channel "kept cells swapped to SL for setup: $kept_swapped"
sta::arrivals_invalid

# Hold by the resizer, or on the top by delay cells put in front of every
# missing endpoint at once, as many as its slack needs and its setup slack
# allows: the resizer's hold repair on the top found 8,414 endpoints and had
# not finished a first iteration after 15 minutes. insert_buffer crashes
# unless both names are given.
set hold_mode [dict get $eco_hold_mode $level]
if {$hold_mode eq "repair"} {
  repair_timing -hold -hold_margin $eco_hold_margin
}
set hold_margin_ps [dict get $eco_batch_hold_margin $level]
set added 0
for {set pass 0} {$pass < $eco_delay_passes} {incr pass} {
  set ends {}
  set limit [expr {$hold_mode eq "repair" ? 0 : $hold_margin_ps}]
  # -slack_max is in the user's unit (ps), as the timer's reports are
  set start [clock seconds]
  foreach end [find_timing_paths -path_delay min -slack_max $limit \
      -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [list [$end pin] [sta::time_sta_ui [$end slack]]]
  }
  # every endpoint's count from one timing state, before the first insertion
  set counts {}
  foreach end $ends {
    lassign $end pin slack
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && $iterm ne "" && [[$iterm getNet] isDoNotTouch]} {
      continue
    }
    set setup [get_property $pin slack_max]
    if {$hold_mode eq "repair"} {
      set count [expr {$setup > $eco_delay_setup_slack ? 1 : 0}]
    } else {
      set count [expr {int(ceil(($limit - $slack) / $eco_delay_hold_step))}]
      set count [expr {min($count, int(floor(($setup - $eco_setup_margin) / $eco_delay_setup_cost)))}]
    }
    lappend counts $pin $count
  }

  puts $channel "hold pass $pass: endpoints and counts in [expr {[clock seconds] - $start}] s"

  set start [clock seconds]
  set pass_added 0
  foreach {pin count} $counts {
    # a refused insertion (a kept cell, for one) leaves the endpoint as it is
    # and is counted
    for {set i 0} {$i < $count} {incr i} {
      incr added
      if {[catch {insert_buffer -buffer_cell $eco_delay_cell -load_pins $pin \
          -buffer_name eco_delay_$added -net_name eco_delay_net_$added} message]} {
        puts $channel "delay cell refused at [get_full_name $pin]: $message"
        incr added -1
        break
      }
      incr pass_added
      if {$pass_added % 200 == 0} {
        puts $channel "hold pass $pass: $pass_added delay cells after [expr {[clock seconds] - $start}] s"
      }
    }
  }
  puts $channel "hold pass $pass: [llength $ends] endpoints under $limit ps, $pass_added delay cells in [expr {[clock seconds] - $start}] s"
  if {!$pass_added} {
    break
  }
}
puts $channel "delay cells added for hold: $added"

# only new and changed cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [dict get $before $name] eq [cell_state $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
legalize
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
tee -file $reports/eco_check.txt {check_placement -verbose}

# nets of new, resized or moved cells lose their wires
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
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
# the nets that a detailed route's violation report names, by the names
# that they have now
proc drc_report_nets {file} {
  set block [ord::get_db_block]
  set channel [open $file]
  set text [read $channel]
  close $channel
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set plain [string map {\\ {}} $name]
    foreach candidate [list $name $plain ${name}_net ${plain}_net] {
      set net [$block findNet $candidate]
      if {$net ne "NULL"} {
        break
      }
    }
    if {$net eq "NULL"} {
      error "net $name of $file is not in the design"
    }
    dict set nets [$net getName] $net
  }
  return $nets
}
proc drc_report_count {file} {
  set channel [open $file]
  set count [regexp -all {violation type:} [read $channel]]
  close $channel
  return $count
}

# nets that the detailed route left with a violation are routed again
set drc_nets 0
dict for {name net} [drc_report_nets $reports/droute_drc.rpt] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  dict set touched $name $net
  incr drc_nets
}
puts $channel "nets with a routing violation routed again: $drc_nets"
puts $channel "cells added: [expr {[llength [$block getInsts]] - [dict size $before]}]"
puts $channel "nets routed again: [dict size $touched]"

# The last M3 tracks beside a lane's west and east edges put a VIA23 whose
# M2 pad comes within 13 nm of the lane's full-area M2 obstruction: the
# tenth run's route left one such violation at lane 8, and the eleventh
# run's ECO left two, at lanes 8 and 9, through three more routes of their
# nets. Strips of eco_lane_edge_um on M2 and M3 outside both edges of every
# lane keep the router off those tracks for this route, and are taken away
# after it; no cell stands in the lanes' halo, so no pin lies under them.
set eco_lane_edge_um 0.09
set edge [expr {round($eco_lane_edge_um * $dbu)}]
set edge_strips {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match g_lane* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach layer {M2 M3} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    lappend edge_strips [odb::dbObstruction_create $block $tech_layer \
      [expr {[$box xMin] - $edge}] [$box yMin] [$box xMin] [$box yMax]]
    lappend edge_strips [odb::dbObstruction_create $block $tech_layer \
      [$box xMax] [$box yMin] [expr {[$box xMax] + $edge}] [$box yMax]]
  }
}
puts $channel "lane edge strips for the ECO's route: [llength $edge_strips]"

if {[dict size $touched]} {
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion.rpt

  # the router can stop with DRT-1231 on a pin of an untouched net next to the
  # edits, so that net loses its wires too and routing starts again
  set_thread_count $droute_threads
  for {set attempt 1} {1} {incr attempt} {
    set failed [catch {
      tee -variable route_log [list detailed_route -droute_end_iter $droute_end_iter \
        -output_drc $reports/eco_drc.rpt -verbose 1]
    } message]
    if {!$failed} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {$message ne "DRT-1231" || $attempt > $eco_route_retries || ![llength $pins]} {
      error $message
    }
    foreach {match pin} $pins {
      if {[string match PIN/* $pin]} {
        set net [[$block findBTerm [string range $pin 4 end]] getNet]
      } else {
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts $channel "routed again after DRT-1231: [$net getName]"
    }
  }

  # The nets of violations that this route leaves lose their wires and are
  # routed again, up to eco_drc_rounds times; a violation that names no net
  # stays and is reported. On the tenth run the route left one M2 spacing
  # violation between the wire to a broadcast register's data input and
  # lane 8's obstruction, which sign-off's routing check failed.
  # each round is a detailed route of the whole die, 37 minutes on the
  # eleventh run, whose three rounds left the same two violations
  set eco_drc_rounds 1
  for {set round 1} {$round <= $eco_drc_rounds} {incr round} {
    set count [drc_report_count $reports/eco_drc.rpt]
    set nets [drc_report_nets $reports/eco_drc.rpt]
    puts $channel "routing violations after the ECO's route, round $round: $count, on [dict size $nets] nets"
    if {!$count || ![dict size $nets]} {
      break
    }
    dict for {name net} $nets {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    file copy -force $reports/eco_drc.rpt $reports/eco_drc_round_$round.rpt
    detailed_route -droute_end_iter $droute_end_iter -output_drc $reports/eco_drc.rpt -verbose 1
  }
  puts $channel "routing violations left: [drc_report_count $reports/eco_drc.rpt]"
}
foreach strip $edge_strips {
  odb::dbObstruction_destroy $strip
}
close $channel

# the kept nets and cells are free again for later stages
foreach name [dict keys $long_nets] {
  [$block findNet $name] setDoNotTouch 0
}
foreach name [dict keys $kept_cells] {
  [$block findInst $name] setDoNotTouch 0
}

global_connect
write_db $level_dir/9_eco.odb

extract_to $level_dir/9_eco.spef
report_timing_to $reports/eco_after.txt
report_classes $reports/eco_classes_after.txt
