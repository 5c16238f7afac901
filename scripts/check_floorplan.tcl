source flow/settings/platform.tcl
source flow/settings/floorplan.tcl
source flow/settings/outline.tcl

set level $::env(LEVEL)
set placed [expr {![info exists ::env(STAGE)] || $::env(STAGE) ne "floorplan"}]
set failures 0
set checks 0

proc judge {ok message} {
  global failures checks
  incr checks
  if {$ok} {
    puts "  pass: $message"
  } else {
    incr failures
    puts "  FAIL: $message"
  }
}

proc near {a b tolerance} {
  expr {abs($a - $b) <= $tolerance}
}

foreach lef [concat [list $tech_lef] $cell_lefs] {
  read_lef $lef
}
if {$level eq "rast_top"} {
  read_lef $sram_lef
  read_lef $::env(LANE_LEF)
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
puts "$level: die [format %.3f $width] x [format %.3f $height] um"

# placement and supplies
set unplaced 0
set floating_supply 0
set flops 0
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr floating_supply
    }
  }
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[string match DFF* $master] || [string match DHL* $master]} {
    lappend plain_flops [$inst getName]
  }
}
if {$placed} {
  judge [expr {$unplaced == 0}] "every instance placed ($unplaced unplaced)"
}
judge [expr {$floating_supply == 0}] "every supply pin on a net ($floating_supply floating)"
judge [expr {[llength $plain_flops] == 0 && $scan_flops > 0}] \
  "every flop is a scan flop ($scan_flops SDFH, [llength $plain_flops] plain)"

# flops behind a clock gate: the clock pin's net comes from an ICG, through
# buffers at most
set gated 0
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  incr flop_count
  set net [[$inst findITerm CLK] getNet]
  set depth 0
  while {$net ne "NULL" && $depth < 20} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      incr gated
      break
    }
    if {![string match BUF* $master] && ![string match CKINV* $master] && ![string match INV* $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    incr depth
  }
}
set gated_share [expr {$flop_count == 0 ? 0.0 : double($gated) / $flop_count}]
judge [expr {$gated_share >= 0.90}] \
  "flops behind a clock gate: $gated of $flop_count ([format %.1f [expr {100 * $gated_share}]]%, at least 90%)"

# scan enable reaches every scan flop, through buffers only
set scan_en_net [[$block findBTerm scan_en] getNet]
set reached {}
set frontier [list $scan_en_net]
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend frontier [$out getNet]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SE" && [string match SDFH* $master]} {
      dict set reached [$inst getName] 1
    }
  }
}
judge [expr {[dict size $reached] == $scan_flops}] \
  "scan_en reaches the SE pin of every scan flop ([dict size $reached] of $scan_flops)"

# signal pins and supply pins by layer and edge
proc pin_box {bterm} {
  global dbu
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  return $boxes
}

proc edge_of {x y} {
  global width height
  set tolerance 0.5
  if {$x <= $tolerance} {return west}
  if {$x >= $width - $tolerance} {return east}
  if {$y <= $tolerance} {return south}
  if {$y >= $height - $tolerance} {return north}
  return inside
}

set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad}
if {$level eq "rast_lane"} {
  set top_signal_layer M5
  set supply_layer M5
  set sides {
    clk west rst_n west lane_id* west bcast_* west scan_en west scan_in* west
    pack_* east scan_out* east
  }
} else {
  set top_signal_layer M7
  set supply_layer M9
  set sides {
    clk west rst_n west engine_id* west setup_* west scan_en west scan_in* west
    pack_* east scan_out* east attr_in_* south attr_out_* north
  }
}

set wrong_side {}
set wrong_layer {}
set missing {}
set pack_outside_band {}
set attr_outside_region {}
set supply_wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [$bterm getSigType]
  set boxes [pin_box $bterm]
  if {[llength $boxes] == 0} {
    lappend missing $name
    continue
  }
  if {$type eq "POWER" || $type eq "GROUND"} {
    foreach box $boxes {
      if {[lindex $box 0] ne $supply_layer} {
        lappend supply_wrong "$name on [lindex $box 0]"
      }
    }
    continue
  }
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  foreach box $boxes {
    lassign $box layer x y
    if {[lsearch $layer_order $layer] > [lsearch $layer_order $top_signal_layer]} {
      lappend wrong_layer "$name on $layer"
    }
    set side [edge_of $x $y]
    if {$expected eq "" || $side ne $expected} {
      lappend wrong_side "$name on $side, expected [expr {$expected eq {} ? {none} : $expected}]"
    }
    if {$level eq "rast_top" && [regexp {^pack_(valid|ready)\[(\d+)\]$} $name -> kind k]} {
      set lane $k
    } elseif {$level eq "rast_top" && [regexp {^pack_data\[(\d+)\]$} $name -> bit]} {
      set lane [expr {$bit / 320}]
    } else {
      set lane -1
    }
    if {$lane >= 0} {
      set y0 [expr {$margin_y + ($lane / 4) * ($lane_height + $channel_y)}]
      if {$y < $y0 || $y > $y0 + $lane_height} {
        lappend pack_outside_band $name
      }
    }
    if {$level eq "rast_top" && [string match attr_* $name]
        && ($x < $region_width + $channel_x || $x > $region_width + $channel_x + $lane_width)} {
      lappend attr_outside_region $name
    }
  }
}
judge [expr {[llength $missing] == 0}] "every port has a pin ([llength $missing] without: [lrange $missing 0 4])"
judge [expr {[llength $wrong_side] == 0}] "every pin on its planned edge ([llength $wrong_side] off: [lrange $wrong_side 0 4])"
judge [expr {[llength $wrong_layer] == 0}] "signal pins at or below $top_signal_layer ([llength $wrong_layer] above)"
judge [expr {[llength $supply_wrong] == 0}] "supply pins on $supply_layer ([lrange $supply_wrong 0 4])"

# no signal wiring above the level's top routing layer
set high_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != 7} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [lsearch $layer_order [$layer getName]] > [lsearch $layer_order $top_signal_layer]} {
      incr high_wires
    }
  }
}
judge [expr {$high_wires == 0}] "no signal wire above $top_signal_layer ($high_wires segments)"
judge [expr {[dict get $signal_layers $level] eq "M2-$top_signal_layer"}] \
  "flow routes signals on [dict get $signal_layers $level]"

if {$level eq "rast_lane"} {
  # outline and utilization of the floorplan
  judge [expr {[near $width $lane_width 0.01] && [near $height $lane_height 0.01]}] \
    "lane outline is the recorded $lane_width x $lane_height um"
  set clk_y [lindex [lindex [pin_box [$block findBTerm clk]] 0] 2]
  judge [expr {abs($clk_y - $height / 2) < 0.1 * $height}] "clock pin at mid west edge (y [format %.1f $clk_y])"
  # the outline came from a synthesized cell area at 58%; the layout's own
  # cells (taps and fill aside) are held to it
  set cell_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [$master isBlock]} {
      continue
    }
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
  set utilization [expr {$cell_area / $core_area}]
  judge [expr {$cell_area > 0 && abs($utilization - $lane_utilization) <= 0.02}] \
    "placed cells fill [format %.1f [expr {100 * $utilization}]]% of the lane core (target [format %.0f [expr {100 * $lane_utilization}]]% within 2 points)"
} else {
  # outline
  set aspect [expr {$height / $width}]
  judge [expr {$aspect >= 1.49 && $aspect <= 1.51}] "die aspect [format %.3f $aspect] (1.5:1, long sides east and west)"
  judge [expr {[near $width $die_width 0.01] && [near $height $die_height 0.01]}] "die is the recorded $die_width x $die_height um"

  # lanes: 4x4 array in R0, lane k in column k mod 4 and row k div 4
  set lanes {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp $lane_pattern $name -> k]} {
      set box [$inst getBBox]
      dict set lanes $k [list [$inst getOrient] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}] [[$inst getMaster] getName]]
    }
  }
  judge [expr {[dict size $lanes] == 16}] "sixteen rast_lane instances ([dict size $lanes])"
  set bad_orient {}
  set bad_order {}
  set channels {}
  dict for {k lane} $lanes {
    lassign $lane orient x0 y0 x1 y1 master
    if {$orient ne "R0" || $master ne "rast_lane"} {
      lappend bad_orient "$k $master $orient"
    }
    set column [expr {$k % 4}]
    set row [expr {$k / 4}]
    if {$column > 0} {
      set west [dict get $lanes [expr {$k - 1}]]
      lappend channels [expr {$x0 - [lindex $west 3]}]
      if {![near $y0 [lindex $west 2] 0.01]} {
        lappend bad_order "$k not level with [expr {$k - 1}]"
      }
    } else {
      lappend channels [expr {$x0 - $region_width}]
    }
    if {$row > 0} {
      set south [dict get $lanes [expr {$k - 4}]]
      lappend channels [expr {$y0 - [lindex $south 4]}]
      if {![near $x0 [lindex $south 1] 0.01]} {
        lappend bad_order "$k not above [expr {$k - 4}]"
      }
    }
  }
  judge [expr {[llength $bad_orient] == 0}] "lanes in orientation R0 ([lrange $bad_orient 0 3])"
  judge [expr {[llength $bad_order] == 0}] "lane k in column k mod 4, row k div 4 ([lrange $bad_order 0 3])"
  set widest [tcl::mathfunc::max {*}$channels]
  judge [expr {$widest <= 12.0 && [tcl::mathfunc::min {*}$channels] > 0}] \
    "channels between lanes and from the west region at most 12 um (widest [format %.3f $widest])"

  # rate table on the west edge at mid-height, mirrored to face east
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      lappend srams $inst
    }
  }
  judge [expr {[llength $srams] == 1}] "one fakeram_256x64 ([llength $srams])"
  foreach sram $srams {
    set box [$sram getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    judge [expr {[$sram getOrient] eq "MY"}] "SRAM mirrored (MY) so its pins face east ([$sram getOrient])"
    judge [expr {[$box xMin] / $dbu <= 1.0}] "SRAM against the west edge (x [format %.3f [expr {[$box xMin] / $dbu}]])"
    judge [expr {abs($middle - $height / 2) <= 0.05 * $height}] "SRAM at mid-height (centre [format %.1f $middle])"
  }

  # macros inside the die, on the grid, overlapping nothing
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set overlaps 0
  set outside 0
  set off_grid 0
  set grid [expr {round(0.001 * $dbu)}]
  foreach a $macro_boxes {
    lassign $a name x0 y0 x1 y1
    if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
      incr outside
    }
    if {$x0 % $grid != 0 || $y0 % $grid != 0} {
      incr off_grid
    }
    foreach b $macro_boxes {
      lassign $b other u0 v0 u1 v1
      if {$other ne $name && $x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
        incr overlaps
      }
    }
  }
  judge [expr {$outside == 0 && $overlaps == 0 && $off_grid == 0}] \
    "macros inside the die, on the grid, without overlap ($outside outside, $overlaps overlaps, $off_grid off grid)"

  # keep-outs: no standard cell over a macro
  set covered 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    foreach m $macro_boxes {
      lassign $m name x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        incr covered
      }
    }
  }
  judge [expr {$covered == 0}] "no standard cell over a macro ($covered)"

  # broadcast registers at their lane's west edge; attribute stages in the
  # south and north margins above the west lane column
  proc bcast_box_ok {k x0 y0 x1 y1} {
    global lanes
    lassign [dict get $lanes $k] orient lx0 ly0 lx1 ly1
    expr {$x1 <= $lx0 + 0.05 && $x0 >= $lx0 - 12.0 && $y0 >= $ly0 - 0.05 && $y1 <= $ly1 + 0.05}
  }
  proc attr_box_ok {stage x0 y0 x1 y1} {
    global region_width channel_x lane_width margin_y height
    set column_x0 [expr {$region_width + $channel_x}]
    set in_column [expr {$x0 >= $column_x0 - 0.05 && $x1 <= $column_x0 + $lane_width + 0.05}]
    if {$stage == 1} {
      expr {$in_column && $y1 <= $margin_y + 0.05}
    } else {
      expr {$in_column && $y0 >= $height - $margin_y - 0.05}
    }
  }
  if {$placed} {
    set bcast_far 0
    set bcast_cells 0
    set attr_far 0
    set attr_cells 0
    foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      set box [$inst getBBox]
      set x0 [expr {[$box xMin] / $dbu}]
      set y0 [expr {[$box yMin] / $dbu}]
      set x1 [expr {[$box xMax] / $dbu}]
      set y1 [expr {[$box yMax] / $dbu}]
      if {[regexp $bcast_pattern $name -> k] && [string match SDFH* [[$inst getMaster] getName]]} {
        incr bcast_cells
        if {![bcast_box_ok $k $x0 $y0 $x1 $y1]} {
          incr bcast_far
        }
      }
      dict for {stage pattern} $attr_patterns {
        if {[regexp $pattern $name] && [string match SDFH* [[$inst getMaster] getName]]} {
          incr attr_cells
          if {![attr_box_ok $stage $x0 $y0 $x1 $y1]} {
            incr attr_far
          }
        }
      }
    }
    judge [expr {$bcast_cells > 0 && $bcast_far == 0}] \
      "broadcast registers in the channel at their lane's west edge ($bcast_far of $bcast_cells elsewhere)"
    judge [expr {$attr_cells > 0 && $attr_far == 0}] \
      "attribute stages in the margins above the west lane column ($attr_far of $attr_cells elsewhere)"
  } else {
    # before placement the regions that hold them are judged
    set bad_regions {}
    set region_count 0
    foreach region [$block getRegions] {
      set name [$region getName]
      foreach box [$region getBoundaries] {
        set x0 [expr {[$box xMin] / $dbu}]
        set y0 [expr {[$box yMin] / $dbu}]
        set x1 [expr {[$box xMax] / $dbu}]
        set y1 [expr {[$box yMax] / $dbu}]
        if {[regexp {^bcast_(\d+)$} $name -> k]} {
          incr region_count
          if {![bcast_box_ok $k $x0 $y0 $x1 $y1]} {
            lappend bad_regions "$name [format {%.2f %.2f %.2f %.2f} $x0 $y0 $x1 $y1]"
          }
        } elseif {[regexp {^attr_(\d)$} $name -> stage]} {
          incr region_count
          if {![attr_box_ok $stage $x0 $y0 $x1 $y1]} {
            lappend bad_regions "$name [format {%.2f %.2f %.2f %.2f} $x0 $y0 $x1 $y1]"
          }
        }
      }
    }
    judge [expr {$region_count == 18 && [llength $bad_regions] == 0}] \
      "placement regions for sixteen broadcast registers and two attribute stages where planned ($region_count found, [llength $bad_regions] misplaced: [lrange $bad_regions 0 2])"
  }
  judge [expr {[llength $pack_outside_band] == 0}] \
    "pack_ pins of lane k in its row's band ([llength $pack_outside_band] outside)"
  judge [expr {[llength $attr_outside_region] == 0}] \
    "attr_ pins above the west lane column ([llength $attr_outside_region] outside)"
}

puts "$level: $checks checks, $failures failed"
if {$failures > 0} {
  puts "check_floorplan: FAIL"
  exit 1
}
puts "check_floorplan: PASS"
