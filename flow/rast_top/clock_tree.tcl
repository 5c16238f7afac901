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

# the taps stay where the trunk starts; repair moved them towards their sinks
legalize
foreach name {clk_lane_tap clk_register_tap} {
  [$block findInst $name] setPlacementStatus FIRM
}

# every gated net below the register tap gets its own tree
set tree_nets {clk_lane_tap clk_register_tap}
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

# the names go as one plain string, since the list form braces the escaped ones
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -clk_nets [join $tree_nets " "] \
  -sink_clustering_enable -sink_clustering_size [dict get $cts_cluster_size $level] \
  -sink_clustering_max_diameter [dict get $cts_cluster_diameter $level] -repair_clock_nets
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
