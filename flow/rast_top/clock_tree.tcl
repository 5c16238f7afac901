# The lane clock pins and the top's own sinks hang on two taps off the clock
# port, and the tree builder works below the taps. The top's registers must
# be clocked with the lanes' registers, which sit the lanes' own insertion
# delay below their clock pins, so one tap is then delayed by a chain of
# buffers until the two meet.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_bterm [$block findBTerm clk]
set clock_net [$clock_bterm getNet]

proc clock_buffer {name master_name location input_net loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  return $inst
}

# sinks by kind
set lane_loads {}
set register_loads {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} {
    continue
  }
  if {[[[$iterm getInst] getMaster] getName] eq "rast_lane"} {
    lappend lane_loads $iterm
  } else {
    lappend register_loads $iterm
  }
}
if {[llength $lane_loads] != 16} {
  error "expected 16 lane clock pins on clk, found [llength $lane_loads]"
}

# taps beside the clock pin
set pin_box [$clock_bterm getBBox]
set core [$block getCoreArea]
set tap_x [expr {[$core xMin] + round(2.0 * $dbu)}]
set tap_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
clock_buffer clk_lane_tap $cts_root_buffer [list $tap_x $tap_y] $clock_net $lane_loads
clock_buffer clk_register_tap $cts_root_buffer [list $tap_x $tap_y] $clock_net $register_loads

# The lane clock pins get an H-tree of buffers in the channels, symmetric
# about the array's centre, and a buffer beside each pin. The tree builder
# had driven the pins over long wires, with 520 ps of slew at a pin.
proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  set pin [[$iterm getMTerm] getBBox]
  return [list [expr {[$box xMin] + ([$pin xMin] + [$pin xMax]) / 2}] [expr {[$box yMin] + ([$pin yMin] + [$pin yMax]) / 2}]]
}
set columns {}
set rows {}
foreach iterm $lane_loads {
  lassign [pin_location $iterm] x y
  lappend columns $x
  lappend rows $y
}
set columns [lsort -integer -unique $columns]
set rows [lsort -integer -unique $rows]
if {[llength $columns] != 4 || [llength $rows] != 4} {
  error "lane clock pins not on a 4x4 grid: [llength $columns] columns, [llength $rows] rows"
}
proc middle {values first second} {
  expr {([lindex $values $first] + [lindex $values $second]) / 2}
}
set x_halves [list [middle $columns 0 1] [middle $columns 2 3]]
set y_halves [list [middle $rows 0 1] [middle $rows 2 3]]
set x_centre [expr {([lindex $x_halves 0] + [lindex $x_halves 1]) / 2}]
set y_centre [expr {([lindex $y_halves 0] + [lindex $y_halves 1]) / 2}]
set trunk_buffer BUFx16f_ASAP7_75t_L
set leaf_gap [expr {round(6.0 * $dbu)}]

clock_buffer clk_lane_root $trunk_buffer [list $x_centre $y_centre] \
  [$block findNet clk_lane_tap] $lane_loads
foreach side {0 1} {
  set half_loads {}
  foreach iterm $lane_loads {
    if {([lsearch $columns [lindex [pin_location $iterm] 0]] >= 2) == $side} {
      lappend half_loads $iterm
    }
  }
  clock_buffer clk_lane_half_$side $trunk_buffer [list [lindex $x_halves $side] $y_centre] \
    [$block findNet clk_lane_root] $half_loads
  foreach tier {0 1} {
    set quarter_loads {}
    foreach iterm $half_loads {
      if {([lsearch $rows [lindex [pin_location $iterm] 1]] >= 2) == $tier} {
        lappend quarter_loads $iterm
      }
    }
    clock_buffer clk_lane_quarter_${side}_$tier $trunk_buffer \
      [list [lindex $x_halves $side] [lindex $y_halves $tier]] \
      [$block findNet clk_lane_half_$side] $quarter_loads
    foreach iterm $quarter_loads {
      lassign [pin_location $iterm] x y
      set name clk_lane_leaf_[lsearch $columns $x]_[lsearch $rows $y]
      clock_buffer $name $cts_root_buffer [list [expr {$x - $leaf_gap}] $y] \
        [$block findNet clk_lane_quarter_${side}_$tier] [list $iterm]
    }
  }
}

# the taps and the lanes' tree stay where they are put
legalize
foreach inst [$block getInsts] {
  if {[string match clk_*_tap [$inst getName]] || [string match clk_lane_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# every gated net below the register tap gets its own tree
set tree_nets {clk_register_tap}
set pending [list [$block findNet clk_register_tap]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || ![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_nets [$gated getName]
      lappend pending $gated
    }
  }
}
puts "clock tree nets: [llength $tree_nets]"

# The names go as one plain string, since the list form braces the escaped
# ones. The wider rule on the tree's nets kept the global router in rounds
# of 3.5 minutes each in the west region, disabling it a net at a time.
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -clk_nets [join $tree_nets " "] \
  -sink_clustering_enable -sink_clustering_size [dict get $cts_cluster_size $level] \
  -sink_clustering_max_diameter [dict get $cts_cluster_diameter $level] -repair_clock_nets \
  -apply_ndr none
legalize

# the lanes' mean insertion delay at each corner, written with their views
set lane_delay {}
foreach corner {ss ff} {
  set channel [open $::env(LANE_DIR)/rast_lane_$corner.latency]
  dict set lane_delay $corner [string trim [read $channel]]
  close $channel
}

# lane registers' mean arrival minus the top registers' mean arrival, in ps
proc tree_offset {} {
  global lane_delay
  set ::clock_tree_built 1
  estimate_parasitics -placement
  set offset {}
  foreach corner {ss ff} {
    set registers [mean_clock_arrival clk $corner]
    set sum 0.0
    set count 0
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == rast_lane" *]] {
      if {[get_property $pin lib_pin_name] ne "clk"} {
        continue
      }
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      set sum [expr {$sum + [sta::time_sta_ui [dict get $arrival clk $corner]]}]
      incr count
    }
    if {$count != 16} {
      error "clock arrival found at $count of 16 lane clock pins"
    }
    set lanes [expr {$sum / $count + [dict get $lane_delay $corner]}]
    dict set offset $corner [expr {$lanes - $registers}]
  }
  return $offset
}

# Delay buffers on the early tap's input, the first one to measure the step.
# The lanes' trees are mostly cells and the top's trunk mostly wire, so the
# offset differs between the corners, and its mean over both is brought to
# zero.
set delay_buffer BUFx4_ASAP7_75t_L
set offset [tree_offset]
puts [format "tap offset before delay: ss %.1f ff %.1f ps" [dict get $offset ss] [dict get $offset ff]]
set delays 0
set step 0.0
proc mean_offset {offset} {
  expr {([dict get $offset ss] + [dict get $offset ff]) / 2}
}
while {$delays < 80} {
  set late [mean_offset $offset]
  if {abs($late) <= max(5.0, $step / 2)} {
    break
  }
  set tap [$block findInst [expr {$late > 0 ? "clk_register_tap" : "clk_lane_tap"}]]
  set input [$tap findITerm A]
  set count [expr {$step > 0 ? max(1, round(abs($late) / $step)) : 1}]
  for {set i 0} {$i < $count} {incr i} {
    set net [$input getNet]
    set location [$tap getLocation]
    clock_buffer clk_tap_delay_$delays $delay_buffer $location $net [list $input]
    set input [[$block findInst clk_tap_delay_$delays] findITerm A]
    incr delays
  }
  set before $late
  set offset [tree_offset]
  if {$step == 0.0} {
    set step [expr {abs($before - [mean_offset $offset])}]
  }
  puts [format "%d delay buffers: ss %.1f ff %.1f ps" $delays [dict get $offset ss] [dict get $offset ff]]
  if {$before * [mean_offset $offset] < 0} {
    break
  }
}
legalize
set channel [open $reports/cts_taps.txt w]
puts $channel [format "lane registers after top registers by ss %.1f ff %.1f ps with %d delay buffers of %s" \
  [dict get $offset ss] [dict get $offset ff] $delays $delay_buffer]
close $channel
