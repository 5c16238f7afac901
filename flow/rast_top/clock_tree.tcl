source flow/rast_top/settings.tcl

# long scan wires off functional nets
source flow/rast_top/scan_wires.tcl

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

# Units with taps of their own, driven with the register tap and delayed
# with it, each with a chain of delay buffers in front that all its
# registers share. Below the register tap the walker's registers had clocks
# up to 125 ps apart after the tree, with leaf chains of up to nine buffers
# each, and its one-cycle step missed by 68.8 ps on that skew and on the
# derate of the unshared clock paths. The attribute stages lie in the south
# and north margins, away from the rest of the register tap's sinks, and
# with their gates as sinks the tree builder drove two neighbouring gates of
# stage 1 from leaves 213 ps apart, one of them over wire buffers from the
# die's middle (hold -139.8 ps on their scan paths after repair). A stage's
# tap is fed from the clock port over a line of BUFx16f every 100 um up the
# west region and along its margin. Fed over BUFx4 every 40 um, the stages'
# registers came 166 and 276 ps after the target, and as sinks of the
# register tap's tree 155 and 208 ps after it.
set own_taps [list walker {^u_(walker|rate_table)\.} attr_1 [dict get $attr_patterns 1] \
  attr_2 [dict get $attr_patterns 2]]
proc own_tap_of {name} {
  foreach {tap pattern} $::own_taps {
    if {[regexp $pattern $name]} {
      return $tap
    }
  }
  return ""
}
set own_loads {}
foreach iterm $register_loads {
  set tap [own_tap_of [string map {\\ {}} [[$iterm getInst] getName]]]
  if {$tap ne ""} {
    dict lappend own_loads $tap $iterm
  }
}
# delay buffers; a BUFx4 adds about 15 ps at FF and 25 ps at SS
set delay_buffer BUFx4_ASAP7_75t_L
set feed_buffer BUFx16f_ASAP7_75t_L
set feed_spacing 100.0
set own_entries {}
foreach {tap pattern} $own_taps {
  if {![dict exists $own_loads $tap] || [llength [dict get $own_loads $tap]] < 2} {
    error "expected the clock pins of $tap on the register tap"
  }
  set loads [dict get $own_loads $tap]
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set centre_x [expr {$x / [llength $loads]}]
  set centre_y [expr {$y / [llength $loads]}]
  set inst [clock_buffer clk_${tap}_tap $cts_root_buffer [list $centre_x $centre_y] $clock_net $loads]

  # feed line: up the west region from the register tap, then along the
  # margin, the buffer nearest the tap first
  set vertical [expr {abs($centre_y - $tap_y)}]
  set length [expr {$vertical + abs($centre_x - $tap_x)}]
  set count [expr {int($length / ($feed_spacing * $dbu))}]
  set input [$inst findITerm A]
  for {set i 0} {$i < $count} {incr i} {
    set along [expr {$length * double($count - $i) / ($count + 1)}]
    if {$along <= $vertical} {
      set location [list $tap_x [expr {round($tap_y + ($centre_y > $tap_y ? 1 : -1) * $along)}]]
    } else {
      set location [list [expr {round($tap_x + ($centre_x > $tap_x ? 1 : -1) * ($along - $vertical))}] $centre_y]
    }
    set name clk_${tap}_feed_$i
    clock_buffer $name $feed_buffer $location [$input getNet] [list $input]
    set input [[$block findInst $name] findITerm A]
  }
  dict set own_entries $tap $input
  puts "own tap $tap: [llength $loads] clock pins, $count feed buffers"
}

# The lane clock pins get an H-tree of buffers in the channels, symmetric
# about the array's centre, and a buffer beside each pin. The tree builder
# had driven the pins over long wires, with 520 ps of slew at a pin.
# Each quarter drives a column buffer for each of its two columns, and each
# column buffer the leaves and broadcast taps of its two lanes. With the
# quarter driving its four leaves and four broadcast taps itself, about
# 130 um away each, the tenth run's routed quarter net of lanes 2, 3, 6 and
# 7 reached 471 ps of slew at the leaves of lanes 2 and 3 at SS (flow's
# extraction), whose clock pins came 549 ps after the port against 428 to
# 489 ps at the other lanes; that spread went into the lanes' credit
# outputs to the issue unit (-234.5 ps), into the flat skew over both
# levels and into lane 3's packer outputs. The placed estimate had shown
# the lanes within 6 ps of their broadcast registers.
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
    # a column buffer for each of the quarter's two columns, at the channel
    # crossing between its two rows
    foreach column [lrange $columns [expr {2 * $side}] [expr {2 * $side + 1}]] {
      clock_buffer clk_lane_column_[lsearch $columns $column]_$tier $trunk_buffer \
        [list [expr {$column - $leaf_gap}] [lindex $y_halves $tier]] \
        [$block findNet clk_lane_quarter_${side}_$tier] {}
    }
    foreach iterm $quarter_loads {
      lassign [pin_location $iterm] x y
      set column_net clk_lane_column_[lsearch $columns $x]_$tier
      set name clk_lane_leaf_[lsearch $columns $x]_[lsearch $rows $y]
      clock_buffer $name $cts_root_buffer [list [expr {$x - $leaf_gap}] $y] \
        [$block findNet $column_net] [list $iterm]
      regexp {^g_lane\[(\d+)\]} [string map {\\ {}} [[$iterm getInst] getName]] -> lane_index
      dict set lane_branch $lane_index [list $column_net [expr {$x - $leaf_gap}] $y]
    }
  }
}

# Each lane's broadcast register sits beside the lane's clock pin and is
# clocked from the lane's own quarter of the H-tree, delayed below to the
# lane's registers. On the register tap it had been clocked up to 110 ps
# after the west region's registers, which cost thousands of hold buffers.
set bcast_loads {}
foreach iterm $register_loads {
  set name [string map {\\ {}} [[$iterm getInst] getName]]
  if {[regexp {^g_lane\[(\d+)\]\.u_bcast/} $name -> lane_index]} {
    dict lappend bcast_loads $lane_index $iterm
  }
}
if {[dict size $bcast_loads] != 16} {
  error "expected broadcast registers of 16 lanes, found [dict size $bcast_loads]"
}

# Each broadcast copy stands in one lane's broadcast strip and shares that
# strip's tap. On a tap of its own, balanced to the mean of its half's lane
# registers, the scan hops between the copy's flops and the strip's beside
# it, and the copy's outputs into that strip, missed hold at FF on the
# derate of the two taps' unshared clock paths: after the fifth pass's tree,
# hold repair had put about 900 buffer chains, about 1,700 buffers, into
# the channel around the copies, and the global route overflowed there
# (2,029 after ten rounds, against 379 on the same placement without the
# tree's cells).
set copy_loads {}
foreach iterm $register_loads {
  if {[regexp $copy_pattern [string map {\\ {}} [[$iterm getInst] getName]] -> copy]} {
    dict lappend copy_loads $copy $iterm
  }
}
if {[dict size $copy_loads] != 2} {
  error "expected registers of 2 broadcast copies, found [dict size $copy_loads]"
}
dict for {copy loads} $copy_loads {
  set group [[[lindex $loads 0] getInst] getGroup]
  if {$group eq "NULL" || ![regexp {^bcast_(\d+)$} [$group getName] -> lane_index]} {
    error "broadcast copy $copy stands in no broadcast strip"
  }
  dict lappend bcast_loads $lane_index {*}$loads
}
# The reset register stands in lane 9's strip beside the reset line's root
# (flow/rast_top/floorplan.tcl) and shares that strip's tap too: on the
# register tap it was clocked 280 ps after the strips that it reaches.
set reset_loads {}
foreach iterm $register_loads {
  if {[string map {\\ {}} [[$iterm getInst] getName]] eq $reset_register} {
    lappend reset_loads $iterm
  }
}
if {[llength $reset_loads] != 1} {
  error "expected the clock pin of $reset_register, found [llength $reset_loads]"
}
set group [[[lindex $reset_loads 0] getInst] getGroup]
if {$group eq "NULL" || [$group getName] ne "bcast_$reset_strip"} {
  error "$reset_register stands outside the broadcast strip of lane $reset_strip"
}
dict lappend bcast_loads $reset_strip {*}$reset_loads
dict for {lane_index loads} $bcast_loads {
  lassign [dict get $lane_branch $lane_index] quarter x y
  clock_buffer clk_bcast_tap_$lane_index $cts_root_buffer [list $x $y] [$block findNet $quarter] $loads
}

# the taps and the lanes' tree stay where they are put
legalize
foreach inst [$block getInsts] {
  if {[string match clk_*_tap [$inst getName]] || [string match clk_lane_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Clock gates with more registers than a leaf are split into copies, one
# beside each group of its registers. Behind one gate the registers were
# clocked a whole gated tree after the gate, and the gate's enable lost that
# much of the cycle.
proc bisect_sinks {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  set keyed {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    lappend keyed [list $x $y $iterm]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $keyed]
  set half [expr {[llength $keyed] / 2}]
  set first {}
  set second {}
  foreach item [lrange $keyed 0 [expr {$half - 1}]] {
    lappend first [lindex $item 2]
  }
  foreach item [lrange $keyed $half end] {
    lappend second [lindex $item 2]
  }
  return [concat [bisect_sinks $first $size] [bisect_sinks $second $size]]
}

proc sink_centre {loads} {
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
}

set gate_group_size 16
set gate_copies 0
set split_gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $gate_group_size} {
    continue
  }
  set groups [bisect_sinks $loads $gate_group_size]
  $inst setLocation {*}[sink_centre [lindex $groups 0]]
  foreach group [lrange $groups 1 end] {
    set name clk_gate_copy_$gate_copies
    set copy [odb::dbInst_create $block $master $name]
    $copy setLocation {*}[sink_centre $group]
    $copy setPlacementStatus PLACED
    foreach pin_name {CLK ENA SE} {
      [$copy findITerm $pin_name] connect [[$inst findITerm $pin_name] getNet]
    }
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    [$copy findITerm GCLK] connect $net
    incr gate_copies
  }
  incr split_gates
}
puts "clock gates: $split_gates split into $gate_copies more copies of at most $gate_group_size registers"

# Every gated net below a tap gets its own tree, except a gate's net with
# no more registers than a leaf and no gate among them: the gate drives
# those registers itself, sized for them, beside their centre. The tree
# builder had put two buffer levels below each gate copy of 16 registers,
# and the gate's clock came about 45 ps ahead of its registers', which its
# enable lost (-92.0 ps into the issue unit's gate copies).
set tree_nets {clk_register_tap}
set pending [list [$block findNet clk_register_tap]]
foreach {tap pattern} $own_taps {
  lappend tree_nets clk_${tap}_tap
  lappend pending [$block findNet clk_${tap}_tap]
}
set direct_gates {}
foreach lane_index [dict keys $bcast_loads] {
  lappend tree_nets clk_bcast_tap_$lane_index
  lappend pending [$block findNet clk_bcast_tap_$lane_index]
}
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || ![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    set loads {}
    set gates_below 0
    foreach load [$gated getITerms] {
      if {[$load getIoType] eq "INPUT"} {
        lappend loads $load
        if {[string match ICG* [[[$load getInst] getMaster] getName]]} {
          incr gates_below
        }
      }
    }
    if {[llength $loads] <= $gate_group_size && !$gates_below} {
      dict set direct_gates [$inst getName] $loads
    } else {
      lappend tree_nets [$gated getName]
      lappend pending $gated
    }
  }
}
set gate_sizes {4 ICGx2_ASAP7_75t_L 8 ICGx3_ASAP7_75t_L 12 ICGx4_ASAP7_75t_L 16 ICGx5_ASAP7_75t_L}
dict for {gate_name loads} $direct_gates {
  set gate [$block findInst $gate_name]
  dict for {limit master_name} $gate_sizes {
    if {[llength $loads] <= $limit} {
      break
    }
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  $gate swapMaster $master
  $gate setLocation {*}[sink_centre $loads]
}
puts "clock tree nets: [llength $tree_nets], clock gates driving their registers directly: [dict size $direct_gates]"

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

# each lane's registers minus its broadcast registers, mean arrivals in ps
proc bcast_offsets {} {
  global lane_delay
  set ::clock_tree_built 1
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name pins means
  set arrivals {}
  dict for {pin corners} $pins {
    if {[regexp {^g_lane\[(\d+)\]\.u_bcast/} [sta::get_full_name $pin] -> lane_index]} {
      dict for {corner time} $corners {
        dict lappend arrivals $lane_index $corner [sta::time_sta_ui $time]
      }
    }
  }
  set offsets {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == rast_lane" *]] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      continue
    }
    regexp {^g_lane\[(\d+)\]} [sta::get_full_name $pin] -> lane_index
    set lane_arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    foreach corner {ss ff} {
      set times {}
      foreach {key time} [dict get $arrivals $lane_index] {
        if {$key eq $corner} {
          lappend times $time
        }
      }
      set registers [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set lanes [expr {[sta::time_sta_ui [dict get $lane_arrival clk $corner]] + [dict get $lane_delay $corner]}]
      dict set offsets $lane_index $corner [expr {$lanes - $registers}]
    }
  }
  if {[dict size $offsets] != 16} {
    error "broadcast offsets found for [dict size $offsets] of 16 lanes"
  }
  return $offsets
}

# Delay buffers in front of each broadcast tap, by the mean over both
# corners, before the taps are balanced, so that the top's mean arrival is
# taken with the broadcast registers in place. A BUFx4 adds about 15 ps at
# FF and 25 ps at SS. A broadcast register later than its lane is left as it
# is.
proc mean_offset {offset} {
  expr {([dict get $offset ss] + [dict get $offset ff]) / 2}
}
set bcast_step 20.0
set bcast_delays {}
set bcast [bcast_offsets]
for {set round 0} {$round < 4} {incr round} {
  set added 0
  dict for {lane_index offset} $bcast {
    set late [mean_offset $offset]
    if {$late <= max(5.0, $bcast_step / 2)} {
      continue
    }
    set tap [$block findInst clk_bcast_tap_$lane_index]
    set input [$tap findITerm A]
    for {set i 0} {$i < max(1, round($late / $bcast_step))} {incr i} {
      set count [expr {[dict exists $bcast_delays $lane_index] ? [dict get $bcast_delays $lane_index] : 0}]
      set name clk_bcast_delay_${lane_index}_$count
      clock_buffer $name $delay_buffer [$tap getLocation] [$input getNet] [list $input]
      set input [[$block findInst $name] findITerm A]
      dict set bcast_delays $lane_index [incr count]
    }
    incr added
  }
  if {!$added} {
    break
  }
  set bcast [bcast_offsets]
}

# the copies' offsets for the report, against the mean of their half's lane
# registers
proc copy_offsets {} {
  global lane_delay copy_pattern
  set ::clock_tree_built 1
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name pins means
  set arrivals {}
  dict for {pin corners} $pins {
    if {[regexp $copy_pattern [sta::get_full_name $pin] -> copy]} {
      dict for {corner time} $corners {
        dict lappend arrivals $copy $corner [sta::time_sta_ui $time]
      }
    }
  }
  set lanes {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == rast_lane" *]] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      continue
    }
    regexp {^g_lane\[(\d+)\]} [sta::get_full_name $pin] -> lane_index
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    foreach corner {ss ff} {
      dict lappend lanes [expr {$lane_index / 8}] $corner \
        [expr {[sta::time_sta_ui [dict get $arrival clk $corner]] + [dict get $lane_delay $corner]}]
    }
  }
  set offsets {}
  foreach copy {0 1} {
    foreach corner {ss ff} {
      set sums {}
      foreach source [list $arrivals $lanes] {
        set times {}
        foreach {key time} [dict get $source $copy] {
          if {$key eq $corner} {
            lappend times $time
          }
        }
        lappend sums [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      }
      dict set offsets $copy $corner [expr {[lindex $sums 1] - [lindex $sums 0]}]
    }
  }
  return $offsets
}

# The tree builder balances neither the top's ungated registers nor its
# gated branches against each other, and on the second routed pass the
# registers at the ports spread over 126 ps (ungated ones earliest). Sinks
# of a leaf net that are early against the target get a chain of delay
# buffers of their own, driven from that net.
proc register_arrivals {} {
  set ::clock_tree_built 1
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name pins means
  set arrivals {}
  dict for {pin corners} $pins {
    set pin_name [sta::get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[regexp {^g_lane\[\d+\]\.u_bcast/} $pin_name] || [regexp $::copy_pattern $pin_name]
        || [string map {\\ {}} [[$iterm getInst] getName]] eq $::reset_register
        || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set sum 0.0
    dict for {corner time} $corners {
      set sum [expr {$sum + [sta::time_sta_ui $time]}]
    }
    dict set arrivals $pin [expr {$sum / [dict size $corners]}]
  }
  return $arrivals
}

# A register below a clock gate is delayed in front of the gate, with the
# gate's other registers. A chain after the gate moves the gate's clock
# earlier against its registers, and the enable path from those registers
# loses that much (pass with the broadcast copy: -114.7 ps into the issue
# unit's gate).
proc clock_gate_above {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin getIoType] eq "OUTPUT"} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set master_name [[$driver getMaster] getName]
    if {[string match ICG* $master_name]} {
      return $driver
    }
    if {![string match BUF* $master_name] || [string match clk_*tap* [$driver getName]]} {
      return NULL
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

set arrivals [register_arrivals]

# the target: the arrival that 95% of the registers outside the own taps reach
proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}
proc split_own {arrivals} {
  set own {}
  set others {}
  dict for {pin arrival} $arrivals {
    set tap [own_tap_of [string map {\\ {}} [sta::get_full_name $pin]]]
    if {$tap ne ""} {
      dict lappend own $tap $arrival
    } else {
      lappend others $arrival
    }
  }
  return [list $own $others]
}
lassign [split_own $arrivals] own_arrivals other_arrivals
set target [percentile $other_arrivals 0.95]

# Each own tap is delayed until 95% of its registers reach the target, so
# that the leaf chains below add little to it.
set own_delays {}
for {set round 0} {$round < 4} {incr round} {
  set added 0
  foreach {tap pattern} $own_taps {
    set late [expr {$target - [percentile [dict get $own_arrivals $tap] 0.95]}]
    set count [expr {[dict exists $own_delays $tap] ? [dict get $own_delays $tap] : 0}]
    puts [format "own tap %s: 95%% of its registers %.1f ps before the target with %d delay buffers" $tap $late $count]
    if {$late <= $bcast_step / 2} {
      continue
    }
    set entry [dict get $own_entries $tap]
    for {set i 0} {$i < max(1, round($late / $bcast_step))} {incr i} {
      set name clk_${tap}_delay_$count
      clock_buffer $name $delay_buffer [list $tap_x $tap_y] [$entry getNet] [list $entry]
      set entry [[$block findInst $name] findITerm A]
      incr count
    }
    dict set own_entries $tap $entry
    dict set own_delays $tap $count
    incr added
  }
  if {!$added} {
    break
  }
  legalize
  set arrivals [register_arrivals]
  lassign [split_own $arrivals] own_arrivals other_arrivals
}

# The registers are brought up to the arrival that 95% of them reach, not
# to the mean. After the tree, a walker register late by 121 ps against
# the one it fed cost that path 82 ps (CRPR aside), and nothing moves a late
# register earlier. The added delay costs 5% OCV on itself only.
set early {}
set gated {}
dict for {pin arrival} $arrivals {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    error "no clock pin [sta::get_full_name $pin]"
  }
  set gate [clock_gate_above $iterm]
  if {$gate ne "NULL"} {
    dict lappend gated [$gate getName] [list $pin $arrival]
  } elseif {$arrival < $target - $bcast_step} {
    dict lappend early [[$iterm getNet] getName] [list $iterm $arrival $pin]
  }
}

# chains in front of early clock gates; each chain's buffers, nearest the
# registers first, and its registers' clock pins are kept for the last step
set leaf_delays 0
set leaf_groups 0
set gate_delays 0
set chain_groups {}
dict for {gate_name members} $gated {
  set times {}
  set pins {}
  foreach member $members {
    lassign $member pin arrival
    lappend times $arrival
    lappend pins $pin
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set count [expr {round(($target - $mean) / $bcast_step)}]
  if {$count < 1} {
    continue
  }
  set gate [$block findInst $gate_name]
  set input [$gate findITerm CLK]
  set names {}
  for {set i 0} {$i < $count} {incr i} {
    set name clk_gate_delay_${leaf_groups}_$i
    clock_buffer $name $delay_buffer [$gate getLocation] [$input getNet] [list $input]
    set input [[$block findInst $name] findITerm A]
    lappend names $name
  }
  dict set chain_groups $leaf_groups [list $names $pins $gate_name]
  incr gate_delays $count
  incr leaf_delays $count
  incr leaf_groups
}

# Chains on ungated leaves, one for each group of a leaf's early sinks
# within leaf_chain_span of each other (the tree builder's cluster
# diameter), at the group's centre. A chain shared by every early sink of
# its leaf stood at the first one: on the tenth run one drove
# engine_id_q[0] at the west edge and u_issue.queue_read[1] 99 um away, and
# that clock pin's slew reached 61.0 ps at TT against 60 (sign-off).
proc split_by_span {members span} {
  set xs {}
  set ys {}
  set keyed {}
  foreach member $members {
    lassign [[[lindex $member 0] getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    lappend keyed [list $x $y $member]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {[llength $members] < 2 || $width + $height <= $span} {
    return [list $members]
  }
  set keyed [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $keyed]
  set half [expr {[llength $keyed] / 2}]
  set first {}
  set second {}
  foreach item [lrange $keyed 0 [expr {$half - 1}]] {
    lappend first [lindex $item 2]
  }
  foreach item [lrange $keyed $half end] {
    lappend second [lindex $item 2]
  }
  return [concat [split_by_span $first $span] [split_by_span $second $span]]
}
set leaf_chain_span [dict get $cts_cluster_diameter $level]
set early_groups {}
dict for {net_name members} $early {
  foreach group [split_by_span $members $leaf_chain_span] {
    lappend early_groups $net_name $group
  }
}
foreach {net_name members} $early_groups {
  set sum 0.0
  set loads {}
  set pins {}
  foreach member $members {
    lassign $member iterm arrival pin
    set sum [expr {$sum + $arrival}]
    lappend loads $iterm
    lappend pins $pin
  }
  set count [expr {round(($target - $sum / [llength $members]) / $bcast_step)}]
  if {$count < 1} {
    continue
  }
  set location [sink_centre $loads]
  set net [$block findNet $net_name]
  set names {}
  for {set i 0} {$i < $count} {incr i} {
    set name clk_leaf_delay_${leaf_groups}_$i
    clock_buffer $name $delay_buffer $location $net $loads
    set loads [list [[$block findInst $name] findITerm A]]
    lappend names $name
  }
  dict set chain_groups $leaf_groups [list $names $pins {}]
  incr leaf_delays $count
  incr leaf_groups
}
puts "leaf delays: $gate_delays of $leaf_delays in front of clock gates"
legalize

# The attribute stages' ungated registers (out_valid) are brought to the
# mean of their stage's gated registers at SS. Each is the one ungated
# register on its stage's tap, behind three tree buffers, against a gate
# and its tree for the rest of the stage. The leaf chains, which go by the
# mean over both corners, left it without a chain on the tenth run: after
# its tree stage it came 64 ps before its stage's registers at SS (placed
# estimate), and on its final database sign-off read u_attr_south/out_valid
# as the earliest port register, 86.5 ps before the mean (limit 50), with
# the north stage's out_valid next. A BUFx4 adds about 27 ps at SS.
set stage_step 27.0
proc stage_arrivals_ss {tap} {
  set ::clock_tree_built 1
  estimate_parasitics -placement
  lassign [::clock_arrival::measure clk] name pins means
  set gated {}
  set ungated {}
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    if {[own_tap_of [string map {\\ {}} [$inst getName]]] ne $tap
        || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set time [sta::time_sta_ui [dict get $corners ss]]
    if {[clock_gate_above $iterm] ne "NULL"} {
      lappend gated $time
    } else {
      dict set ungated $pin $time
    }
  }
  return [list $gated $ungated]
}
set stage_delays 0
foreach tap {attr_1 attr_2} {
  lassign [stage_arrivals_ss $tap] gated ungated
  if {![llength $gated]} {
    error "no gated registers on the tap of $tap"
  }
  set mean [expr {[tcl::mathop::+ {*}$gated] / double([llength $gated])}]
  dict for {pin time} $ungated {
    set count [expr {round(($mean - $time) / $stage_step)}]
    puts [format "%s: %s %.1f ps before its stage's gated registers at SS, %d delay buffers" \
      $tap [sta::get_full_name $pin] [expr {$mean - $time}] [expr {max(0, $count)}]]
    set iterm [sta::sta_to_db_pin $pin]
    set location [[$iterm getInst] getLocation]
    set loads [list $iterm]
    for {set i 0} {$i < $count} {incr i} {
      set name clk_stage_delay_${stage_delays}
      clock_buffer $name $delay_buffer $location [[lindex $loads 0] getNet] $loads
      set loads [list [[$block findInst $name] findITerm A]]
      incr stage_delays
    }
  }
}
puts "stage delays: $stage_delays buffers in front of the attribute stages' ungated registers"
legalize
set spread_before [expr {$target - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
set arrivals [register_arrivals]
set spread_after [expr {$target - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
puts [format "leaf delays: %d buffers on %d groups, earliest register %.1f ps before the target, then %.1f" \
  $leaf_delays $leaf_groups $spread_before $spread_after]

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
set offset [tree_offset]
puts [format "tap offset before delay: ss %.1f ff %.1f ps" [dict get $offset ss] [dict get $offset ff]]
set delays 0
set step 0.0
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
    # the own taps go with the register tap
    set loads [list $input]
    dict for {own_tap own_entry} $own_entries {
      if {[$own_entry getNet] eq $net} {
        lappend loads $own_entry
      }
    }
    clock_buffer clk_tap_delay_$delays $delay_buffer $location $net $loads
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

# Useful skew, last. A chain makes its registers' paths out later, and
# where those now miss the margin while the paths into the registers (and
# a gate's enable) have room, buffers come off the top of the chain, each
# about 27 ps at SS. After the fourth pass's tree the reset register, early
# and so given ten buffers, missed by 127.8 ps into the far broadcast
# strips with plenty of slack on its input.
proc worst_slack {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc remove_clock_buffer {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input_net
  }
  odb::dbNet_destroy $output_net
}
# The data nets are repaired first, so that the slacks are those that the
# stage's repair leaves: a gate's copies share its enable, whose net drove
# up to 64 of them unbuffered here (1,197 ps of slew). The constraints are
# read again with the tree built, so that the ports' delays count from the
# tree's mean arrival as they do after this stage; read before the tree,
# they made the paths to the outputs miss by about 500 ps.
set ss_step 27.0
set skew_margin [dict get $tree_setup_margin $level]
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin {*}[dict get $tree_wire_args $level]
legalize
estimate_parasitics -placement
set eased {}
dict for {group chain} $chain_groups {
  lassign $chain names pins gate_name
  set cells [get_cells -of_objects $pins]
  set launch [worst_slack [get_pins -of_objects $cells -filter "direction == output"]]
  if {$launch >= $skew_margin} {
    continue
  }
  set inputs {}
  foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "CLK"} {
      lappend inputs $pin
    }
  }
  if {$gate_name ne ""} {
    lappend inputs [get_pins $gate_name/ENA]
  }
  set capture [worst_slack $inputs]
  set count [expr {min([llength $names], int(ceil(($skew_margin - $launch) / $ss_step)),
    int(floor(($capture - $skew_margin) / $ss_step)))}]
  if {$count < 1} {
    continue
  }
  foreach name [lreverse [lrange $names end-[expr {$count - 1}] end]] {
    remove_clock_buffer $name
  }
  dict set eased $group [list $count $launch $capture]
  incr leaf_delays -$count
}
set removed 0
dict for {group figures} $eased {
  incr removed [lindex $figures 0]
}
puts "useful skew: $removed delay buffers taken off [dict size $eased] chains"
legalize

# SLVT on the paths that still miss the margin. The walker's step is about
# 940 ps of data at SS in one cycle, and after the fifth pass's tree 256 of
# its endpoints missed, worst -42.5 ps, with the top at 1.0% SLVT against
# the 35% allowed: placement's repair sizes and buffers first and the tree
# stage's setup repair did not pass its first iteration in 30 minutes.
# Every LVT cell on a path under the margin, clock cells aside, takes its
# SLVT twin of the same footprint, so nothing moves.
set swap_cells {}
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 \
    -slack_max $skew_margin] {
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
  if {[get_lib_cells -quiet */$twin] eq ""} {
    continue
  }
  replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
  incr swapped
}
set std_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr std_cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
set slvt_line [format "SLVT: %d cells on paths under the %.0f ps margin swapped; %d of %d cells SLVT (%.1f%%)" \
  $swapped $skew_margin $slvt_cells $std_cells [expr {100.0 * $slvt_cells / $std_cells}]]
puts $slvt_line

set bcast [bcast_offsets]
set channel [open $reports/cts_taps.txt w]
puts $channel [format "lane registers after top registers by ss %.1f ff %.1f ps with %d delay buffers of %s" \
  [dict get $offset ss] [dict get $offset ff] $delays $delay_buffer]
puts $channel "lane  registers after broadcast registers (ss, ff, ps)  delay buffers"
foreach lane_index [lsort -integer [dict keys $bcast]] {
  set lane_offset [dict get $bcast $lane_index]
  set count [expr {[dict exists $bcast_delays $lane_index] ? [dict get $bcast_delays $lane_index] : 0}]
  puts $channel [format "%4d  %8.1f %8.1f  %3d" $lane_index [dict get $lane_offset ss] [dict get $lane_offset ff] $count]
}
dict for {copy offset} [copy_offsets] {
  puts $channel [format "copy %d, on its broadcast strip's tap: half's lane registers after the copy by ss %.1f ff %.1f ps" \
    $copy [dict get $offset ss] [dict get $offset ff]]
}
puts $channel [format "top registers: %d leaf delay buffers on %d groups, earliest %.1f ps before the target (95%% of arrivals), then %.1f" \
  $leaf_delays $leaf_groups $spread_before $spread_after]
puts $channel "own taps and their delay buffers: $own_delays; clock gates driving their registers directly: [dict size $direct_gates]"
puts $channel $slvt_line
puts $channel "useful skew: $removed delay buffers taken off [dict size $eased] chains (chain, buffers, launch and capture slack at SS before, ps)"
dict for {group figures} $eased {
  puts $channel [format "  %5d  %2d  %8.1f %8.1f" $group {*}$figures]
}
close $channel
