# Repeaters on the lanes' outputs in the vertical channels.
#
# A lane's packer and scan outputs run east on M6 over the lanes of its row
# to their port buffers on the east edge, up to 319 um from the west column.
# Left unbuffered, the far end of such a wire saw up to 1,970 ps of slew
# after the top's global route and the port buffer 577 ps of delay. Each
# such output gets a repeater in every channel east of its lane before the
# east column, so that no piece is longer than about 110 um. The repeaters
# stand in the channel's free part west of the broadcast strip, all at the
# height of their port, and the first one in the channel beside the lane:
# the lane's pins leave in the lower third of its row and the ports are
# spread over the row's height, so each wire climbs to its port's height in
# the channel beside its lane, where M3 and M5 run upright, and then runs
# straight east on M6, the only horizontal layer over a lane. Put on the
# straight line from the lane pin to the port with the first repeater one
# lane further east, the wires climbed over the lanes, crowded M6 in the
# lower third of each row, and the global route's overflow rounds moved a
# third of their horizontal wire onto M2 and M4 in the channels between the
# rows (seventh pass, 152,494 of 452,402 um).

# The repeaters are BUFx12f. As BUFx4 (the placement settings' repeater
# cell) on the eighth pass's routed and extracted top, lane 12's worst
# packer output drove 51.1, 61.2 and 51.9 fF over its three pieces, most
# of it coupling between the close M6 wires, at 48, 209 and 224 ps, and the
# class missed by 315.5 ps on 1,524 outputs (runs record of the eighth
# pass's route). The ECO cannot size them later without cutting and routing
# their wires again, which put them on detours there.
set ::top_repeater_cell BUFx12f_ASAP7_75t_L

# east edge of each lane column, by its west edge
set ::lane_column_edges {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "rast_lane"} {
    set box [$inst getBBox]
    dict set ::lane_column_edges [$box xMin] [$box xMax]
  }
}

proc repeat_lane_output {lane iterm port_buffer} {
  global top_repeater_cell
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set column_edges $::lane_column_edges
  set column_x0 [lsort -integer [dict keys $column_edges]]
  set columns [llength $column_x0]
  set column [lsearch $column_x0 [[$lane getBBox] xMin]]

  # channels east of the lanes from the lane's own column up to the last
  # but one
  set channel_x {}
  for {set next $column} {$next < $columns - 1} {incr next} {
    lappend channel_x [expr {[dict get $column_edges [lindex $column_x0 $next]] + round(1.0 * $dbu)}]
  }

  set net [$iterm getNet]
  set port_y [lindex [$port_buffer getLocation] 1]
  set stem [string map {\\ {} / _ [ _ ] _ . _} "[$lane getName]_[[$iterm getMTerm] getName]"]
  set inserted 0
  foreach x $channel_x {
    set y $port_y
    $net setDoNotTouch 0
    set name rpt_${stem}_[lsearch $channel_x $x]

    # the command appends a number to the names that it is given
    set repeater [sta::sta_to_db_inst [insert_buffer -buffer_cell $top_repeater_cell -net [$net getName] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $name -net_name ${name}_net]]

    # the buffer now drives the old net's loads through a new net
    foreach pin [$repeater getITerms] {
      if {[$pin isOutputSignal]} {
        set net [$pin getNet]
      } elseif {[$pin isInputSignal]} {
        [$pin getNet] setDoNotTouch 1
      }
    }
    $net setDoNotTouch 1
    incr inserted
  }
  return $inserted
}

# the port buffer that a lane output's wire runs to
proc port_buffer_of {lane net} {
  foreach load [$net getITerms] {
    set load_inst [$load getInst]
    if {$load_inst eq $lane} {
      continue
    }
    foreach out [$load_inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [llength [[$out getNet] getBTerms]] > 0} {
        return $load_inst
      }
    }
  }
  error "no port buffer on [$net getName]"
}

# The attribute bus runs from stage 1 in the south margin to stage 2 in the
# north margin over the west lane column, where no cell can stand. Each bit
# gets a repeater beside its stage 1 flop and one in each channel between
# lane rows, on the straight line north.
proc repeat_across_rows {driver net} {
  global top_repeater_cell margin_y lane_height channel_y
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [$driver getLocation] x y

  # scan inputs on the net wait for stitching, which rewires every one
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      $iterm disconnect
    }
  }
  set far $y
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set sink_y [lindex [[$iterm getInst] getLocation] 1]
      if {abs($sink_y - $y) > abs($far - $y)} {
        set far $sink_y
      }
    }
  }
  set stops [list $y]
  for {set row 0} {$row < 3} {incr row} {
    set channel [expr {round(($margin_y + ($row + 1) * $lane_height + $row * $channel_y + $channel_y / 2) * $dbu)}]
    if {($channel - $y) * ($channel - $far) < 0} {
      lappend stops $channel
    }
  }
  if {$far < $y} {
    set stops [lsort -integer -decreasing $stops]
  } else {
    set stops [lsort -integer $stops]
  }
  set stem [string map {\\ {} / _ [ _ ] _ . _} [$driver getName]]
  foreach stop $stops {
    $net setDoNotTouch 0
    set name rpt_${stem}_[lsearch $stops $stop]
    set repeater [sta::sta_to_db_inst [insert_buffer -buffer_cell $top_repeater_cell -net [$net getName] \
      -location [list [expr {$x / double($dbu)}] [expr {$stop / double($dbu)}]] \
      -buffer_name $name -net_name ${name}_net]]
    foreach pin [$repeater getITerms] {
      if {[$pin isOutputSignal]} {
        set net [$pin getNet]
      } elseif {[$pin isInputSignal]} {
        [$pin getNet] setDoNotTouch 1
      }
    }
    $net setDoNotTouch 1
  }
  return [llength $stops]
}

# a buffer of the reset line at x y (um) driving pins from the net, its
# output net kept from repair; returns the buffer's input pin
proc place_line_buffer {name cell net_name pins x y} {
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -net $net_name -load_pins $pins \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net]]
  [[$buffer findITerm Y] getNet] setDoNotTouch 1
  return [get_pins [$buffer getName]/A]
}
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# The reset register's inverted output reaches every broadcast strip, up to
# about 600 um away, and repair buffered that net into chains: after the
# fifth pass's tree the path to lane 3's strip took 789 ps through 23
# buffers about 30 um apart, and missed by 101.4 ps. The strips' reset pins
# get a line of their own instead, a tree laid out on the floorplan: a
# root in the second column's channel at the array's middle, beside the
# register in lane 9's strip (flow/rast_top/settings.tcl), a trunk buffer
# there for each half of the rows at the channel between its two rows, a
# buffer for each column and half in that channel, the third and fourth
# columns' behind a pair buffer, and one beside each strip at its lane's
# middle. Its nets are kept from repair.
proc reset_line {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set flop ""
  foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq {reset_n_q$_DFF_P_}} {
      set flop $inst
    }
  }
  if {$flop eq ""} {
    error "reset register reset_n_q not found"
  }
  set net_name [[[$flop findITerm QN] getNet] getName]

  # strip loads and strip centres by lane
  set strip_pins {}
  foreach pin [get_pins -of_objects [get_nets $net_name]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    if {[regexp {^g_lane\[(\d+)\]\.u_bcast/} [string map {\\ {}} [get_full_name $pin]] -> lane_index]} {
      dict lappend strip_pins $lane_index $pin
    }
  }
  if {[dict size $strip_pins] != 16} {
    error "reset pins found in [dict size $strip_pins] of 16 broadcast strips"
  }
  set strip_x {}
  set strip_y {}
  foreach lane_index [dict keys $strip_pins] {
    set box [lindex [[$block findRegion bcast_$lane_index] getBoundaries] 0]
    dict set strip_x $lane_index [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    dict set strip_y $lane_index [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  # one buffer beside each strip, at its lane's middle
  set strip_inputs {}
  dict for {lane_index pins} $strip_pins {
    dict set strip_inputs $lane_index [place_line_buffer rst_line_strip_$lane_index BUFx4_ASAP7_75t_L $net_name $pins \
      [dict get $strip_x $lane_index] [dict get $strip_y $lane_index]]
  }
  # one for each column and half of the rows, in the channel between its rows
  set trunk_pins {0 {} 1 {}}
  set column_pins {}
  set half_y {}
  for {set half 0} {$half < 2} {incr half} {
    for {set column 0} {$column < 4} {incr column} {
      set lanes [list [expr {8 * $half + $column}] [expr {8 * $half + 4 + $column}]]
      set pins {}
      set ys {}
      foreach lane_index $lanes {
        lappend pins [dict get $strip_inputs $lane_index]
        lappend ys [dict get $strip_y $lane_index]
      }
      dict set half_y $half [mean $ys]
      dict set column_pins $half $column [place_line_buffer rst_line_column_${half}_$column BUFx8_ASAP7_75t_L $net_name $pins \
        [dict get $strip_x [lindex $lanes 0]] [mean $ys]]
    }
    # the third and fourth columns' buffers hang on a pair buffer at the
    # third column, so that no net of the line reaches more than one column
    # pitch from its driver: the half buffer had driven the fourth column's
    # buffer 206 um away, 247.8 ps on the global route's parasitics
    set pair_pins [list [dict get $column_pins $half 2] [dict get $column_pins $half 3]]
    dict set trunk_pins $half [list [dict get $column_pins $half 0] [dict get $column_pins $half 1] \
      [place_line_buffer rst_line_pair_$half BUFx8_ASAP7_75t_L $net_name $pair_pins \
        [dict get $strip_x [expr {8 * $half + 2}]] [dict get $half_y $half]]]
  }
  # the trunk and the root in the second column's channel
  set trunk_x [dict get $strip_x 1]
  set root_pins {}
  for {set half 0} {$half < 2} {incr half} {
    lappend root_pins [place_line_buffer rst_line_half_$half BUFx12f_ASAP7_75t_L $net_name [dict get $trunk_pins $half] \
      $trunk_x [dict get $half_y $half]]
  }
  place_line_buffer rst_line_root BUFx12f_ASAP7_75t_L $net_name $root_pins \
    $trunk_x [mean [dict values $half_y]]
  puts "reset line: 29 buffers to 16 broadcast strips"
}
