# Repeaters on the lanes' packer outputs in the vertical channels.
#
# A lane's packer outputs run east on M6 over the lanes of its row to the
# port buffers on the east edge, up to 319 um from the west column. Left
# unbuffered, the far end of such a wire saw up to 1,970 ps of slew after
# the top's global route and the port buffer 577 ps of delay. Each output of
# a lane gets a repeater in every channel east of the next lane that its
# wire crosses before the east column: the west column's outputs two, the
# second column's one, so that no piece is longer than about 110 um. The
# repeaters stand in the channel's free part west of the broadcast strip,
# on the straight line from their lane pin to their port buffer on the east
# edge: the ports of a row are spread over its height, so the repeaters
# are too (standing at their lane pins' height, all in the lower third of
# the row, they overflowed the channel at the global route by 258). The
# new wires, like the lane's own, are left to this buffering.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# lane columns by position, west to east, and the east edge of each
set column_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rast_lane"} {
    continue
  }
  set box [$inst getBBox]
  dict set column_edges [$box xMin] [$box xMax]
}
set column_x0 [lsort -integer [dict keys $column_edges]]
set columns [llength $column_x0]

# the channel's free part begins just east of a lane
set repeater_offset [expr {round(1.0 * $dbu)}]

set inserted 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rast_lane"} {
    continue
  }
  set box [$inst getBBox]
  set column [lsearch $column_x0 [$box xMin]]
  # channels east of the lanes from the next column up to the last but one
  set channel_x {}
  for {set next [expr {$column + 1}]} {$next < $columns - 1} {incr next} {
    lappend channel_x [expr {[dict get $column_edges [lindex $column_x0 $next]] + $repeater_offset}]
  }
  if {![llength $channel_x]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "OUTPUT" || ![string match pack_* [$mterm getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    # the port buffer that the wire runs to
    set port_buffer ""
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if {$load_inst eq $inst} {
        continue
      }
      foreach out [$load_inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [llength [[$out getNet] getBTerms]] > 0} {
          set port_buffer $load_inst
        }
      }
    }
    if {$port_buffer eq ""} {
      error "no port buffer on [$net getName]"
    }
    lassign [$port_buffer getLocation] port_x port_y
    foreach x $channel_x {
      set y [expr {round($pin_y + double($port_y - $pin_y) * ($x - $pin_x) / ($port_x - $pin_x))}]
      $net setDoNotTouch 0
      set name rpt_[string map {/ _ [ _ ] _ . _} [$inst getName]]_[string map {[ _ ] _} [$mterm getName]]_[lsearch $channel_x $x]
      # the command appends a number to the names that it is given
      set repeater [sta::sta_to_db_inst [insert_buffer -buffer_cell $repeater_cell -net [$net getName] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $name -net_name ${name}_net]]
      # the buffer now drives the old net's loads through a new net
      foreach out [$repeater getITerms] {
        if {[$out isOutputSignal]} {
          set net [$out getNet]
        }
      }
      foreach in [$repeater getITerms] {
        if {[$in isInputSignal]} {
          [$in getNet] setDoNotTouch 1
        }
      }
      $net setDoNotTouch 1
      incr inserted
    }
  }
}
puts "inserted $inserted packer output repeaters"
