source flow/platform.tcl
source flow/settings/place.tcl
source flow/settings/floorplan.tcl
source flow/settings/scan.tcl
read_libraries ss
read_db $level_dir/5_place.odb
source flow/legalize.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# flops in columns of the given width, up one column and down the next
proc serpentine {insts width} {
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set column [expr {$x / $width}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# the same in rows, for a band of the tall west region
proc serpentine_rows {insts height} {
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set row [expr {$y / $height}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# flops of one clock gate stay together in a chain, so that shift paths
# cross between branches of the tree only a few times; groups in the order
# of their centres along x (axis 0) or y (axis 1)
proc by_clock {insts axis} {
  set groups {}
  foreach inst $insts {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {clock members} $groups {
    set sum 0
    foreach inst $members {
      set sum [expr {$sum + [lindex [center $inst] $axis]}]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] $members]
  }
  set order {}
  foreach item [lsort -real -index 0 $keyed] {
    lappend order [lindex $item 1]
  }
  return $order
}

proc sort_by_y {insts} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [center $inst] 1] $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend order [lindex $item 1]
  }
  return $order
}

proc new_cell {master_name name location} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  return $net
}

# placement keeps some nets out of repair; the chains may still rewire them
proc release {net} {
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
  }
}

# a tie cell left without loads goes with its net
proc drop_if_unloaded {net} {
  global block
  if {$net eq "NULL"} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } else {
      lappend drivers [$iterm getInst]
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach inst $drivers {
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $net
  }
}

# scan_in port, through a port buffer, to the first flop's SI
proc chain_source {net name location} {
  global buffer_cell
  if {[llength [$net getBTerms]] == 0} {
    return $net
  }
  set buffer [new_cell $buffer_cell $name $location]
  set out [new_net ${name}_y]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  return $out
}

# each flop's SI from the previous flop's QN; returns the last QN net
proc link_chain {source flops} {
  set previous $source
  foreach flop $flops {
    set si [$flop findITerm SI]
    release [$si getNet]
    $si disconnect
    # a repeated net (the attribute bus) keeps its setting once joined
    set kept [$previous isDoNotTouch]
    $previous setDoNotTouch 0
    $si connect $previous
    $previous setDoNotTouch $kept
    set previous [[$flop findITerm QN] getNet]
  }
  return $previous
}

# the port buffer of a scan_out port takes the chain's end in place of its tie
proc drive_scan_out {port_name net} {
  global block
  set port_net [[$block findBTerm $port_name] getNet]
  set buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "$port_name has no port buffer"
  }
  set input [$buffer findITerm A]
  set old [$input getNet]
  release $old
  $input disconnect
  $input connect $net
  drop_if_unloaded $old
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set chains {}

if {$level eq "rast_lane"} {
  # two chains, the south half of the flops and the north half, each west to east
  set by_y [sort_by_y $flops]
  set half [expr {[llength $by_y] / 2}]
  set halves [list [lrange $by_y 0 [expr {$half - 1}]] [lrange $by_y $half end]]
  set pin_y {}
  foreach j {0 1} {
    lappend pin_y [lindex [center [lindex [[$block findBTerm scan_in\[$j\]] getBPins] 0]] 1]
  }
  set lower [expr {[lindex $pin_y 0] <= [lindex $pin_y 1] ? 0 : 1}]
  foreach j {0 1} {
    set members [lindex $halves [expr {$j == $lower ? 0 : 1}]]
    set order {}
    foreach group [by_clock $members 0] {
      lappend order {*}[serpentine $group [expr {3 * $dbu}]]
    }
    set first [lindex $order 0]
    set source [chain_source [[$block findBTerm scan_in\[$j\]] getNet] scan_in_buffer_$j \
      [list [[$first getBBox] xMin] [[$first getBBox] yMin]]]
    set last [link_chain $source $order]
    drive_scan_out scan_out\[$j\] $last
    dict set chains $j [llength $order]
  }
} else {
  # chain 2k + j: a band of the west region, then half of lane k's broadcast
  # register, then a lock-up latch, then lane k's chain j
  set west {}
  set bcast {}
  foreach flop $flops {
    set name [string map {\\ {}} [$flop getName]]
    if {[regexp $bcast_pattern $name -> k]} {
      dict lappend bcast $k $flop
    } elseif {[regexp $copy_pattern $name -> copy]} {
      # a copy joins the broadcast register beside it
      dict lappend bcast [expr {4 * [lindex $copy_rows [expr {2 * $copy + 1}]] + 2}] $flop
    } else {
      lappend west $flop
    }
  }

  set lanes {}
  foreach inst [$block getInsts] {
    if {[regexp $lane_pattern [string map {\\ {}} [$inst getName]] -> k]} {
      dict set lanes $k $inst
    }
  }
  if {[dict size $lanes] != 16} {
    error "found [dict size $lanes] lanes"
  }

  source flow/rast_top/repeaters.tcl
  set repeaters 0
  set targets {}
  for {set k 0} {$k < 16} {incr k} {
    set lane [dict get $lanes $k]
    set pins {}
    foreach j {0 1} {
      set iterm [$lane findITerm scan_in\[$j\]]
      lassign [center $iterm] x y
      lappend targets [list $y [expr {2 * $k + $j}] $iterm]
      lappend pins [list $j $y]
    }
    # the lower half of the broadcast register joins the chain of the lower pin
    set order [sort_by_y [dict get $bcast $k]]
    set half [expr {[llength $order] / 2}]
    set pins [lsort -integer -index 1 $pins]
    dict set bcast_half [expr {2 * $k + [lindex $pins 0 0]}] [lreverse [lrange $order 0 [expr {$half - 1}]]]
    dict set bcast_half [expr {2 * $k + [lindex $pins 1 0]}] [lrange $order $half end]
  }

  # west bands in the order of the lane pins they lead to
  set west [sort_by_y $west]
  set count [llength $west]
  set band 0
  foreach target [lsort -integer -index 0 $targets] {
    lassign $target y chain lane_si
    set from [expr {$band * $count / 32}]
    set to [expr {($band + 1) * $count / 32 - 1}]
    incr band
    set order {}
    foreach group [by_clock [lrange $west $from $to] 1] {
      lappend order {*}[serpentine_rows $group [expr {2 * $row_height}]]
    }
    set strip [dict get $bcast_half $chain]

    set lane_net [$lane_si getNet]
    release $lane_net
    $lane_si disconnect
    set first [lindex $order 0]
    set source [chain_source $lane_net scan_in_buffer_$chain \
      [list [[$first getBBox] xMin] [[$first getBBox] yMin]]]
    set last_net [link_chain $source $order]

    # The wire from the band's last flop to the lane's broadcast strip runs
    # up to 600 um. Without a buffer of its own it hung on a functional
    # output (an input stage register that feeds prep, 93 fF).
    set band_last [lindex $order end]
    set jump [new_cell $buffer_cell scan_jump_$chain \
      [list [[$band_last getBBox] xMin] [[$band_last getBBox] yMin]]]
    set kept [$last_net isDoNotTouch]
    $last_net setDoNotTouch 0
    [$jump findITerm A] connect $last_net
    $last_net setDoNotTouch $kept
    set jump_net [new_net scan_jump_${chain}_y]
    [$jump findITerm Y] connect $jump_net
    set last_net [link_chain $jump_net $strip]
    lappend order {*}$strip

    # lock-up latch beside the last flop, on its clock, open while the clock is low
    set last [lindex $order end]
    set latch [new_cell DLLx1_ASAP7_75t_L scan_lockup_$chain \
      [list [[$last getBBox] xMin] [[$last getBBox] yMin]]]
    [$latch findITerm D] connect $last_net
    [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
    set joined [new_net scan_lockup_${chain}_q]
    [$latch findITerm Q] connect $joined
    $lane_si connect $joined

    # the lane's chain end to the top's scan_out port
    set lane [$lane_si getInst]
    set j [expr {$chain % 2}]
    set lane_so [$lane findITerm scan_out\[$j\]]
    set out_net [$lane_so getNet]
    if {$out_net eq "NULL"} {
      set out_net [new_net lane_scan_out_$chain]
      $lane_so connect $out_net
    }
    drive_scan_out scan_out\[$chain\] $out_net

    # Like the packer outputs beside it, the scan output runs east on M6 over
    # the lanes of its row, driven by the lane's own port buffer. The top's
    # port buffer had been left by the placer far from its pin, on a net from
    # a tie, so it is put beside the pin.
    $out_net setDoNotTouch 1
    set port_buffer ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isInputSignal]} {
        set port_buffer [$iterm getInst]
      }
    }
    lassign [center [lindex [[$block findBTerm scan_out\[$chain\]] getBPins] 0]] pin_x pin_y
    set core [$block getCoreArea]
    set row_y [expr {[$core yMin] + ($pin_y - [$core yMin]) / $row_height * $row_height}]
    if {[$port_buffer getGroup] ne "NULL"} {
      [$port_buffer getGroup] removeInst $port_buffer
    }
    $port_buffer setLocation [expr {[$core xMax] - [[$port_buffer getMaster] getWidth]}] $row_y
    incr repeaters [repeat_lane_output $lane $lane_so $port_buffer]
    dict set chains $chain [llength $order]
  }
}

if {$level eq "rast_top"} {
  puts "inserted $repeaters scan output repeaters"
}

# supplies of the new cells, then legal places
global_connect
legalize

set report [open $reports/scan_chains.txt w]
puts $report "chain  flops"
foreach chain [lsort -integer [dict keys $chains]] {
  puts $report [format "%5d  %5d" $chain [dict get $chains $chain]]
}
close $report
check_placement -verbose

# the placed design with its chains, timed as at placement (SS, clock ideal
# up to the lane pins): the placement stage still sees the synthesized
# netlist's direct scan connections from the west edge to the lanes, which
# stitching replaces
read_flow_constraints
source $platform_dir/setRC.tcl
if {[dict get $signal_rc_layer $level] ne ""} {
  set_wire_rc -signal -layer [dict get $signal_rc_layer $level]
}
estimate_parasitics -placement
tee -file $reports/stitch_timing.txt {report_worst_slack -max -digits 1}
tee -file $reports/stitch_timing.txt -append {report_tns -max -digits 1}
tee -file $reports/stitch_timing.txt -append {report_worst_slack -min -digits 1}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/stitch_paths.txt

write_db $level_dir/6_stitch.odb
