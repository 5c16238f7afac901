source flow/platform.tcl
source flow/settings/place.tcl
source flow/settings/floorplan.tcl
read_libraries ss
read_db $level_dir/4_grid.odb
read_flow_constraints
source $platform_dir/setRC.tcl
if {[dict get $signal_rc_layer $level] ne ""} {
  set_wire_rc -signal -layer [dict get $signal_rc_layer $level]
}
set_routing_layers -signal [dict get $signal_layers $level] -clock [dict get $clock_layers $level]

# LVT first; SLVT is freed only for setup repair after legalization
set_dont_use $dont_use_cells
set_dont_use *_ASAP7_75t_SL

source flow/legalize.tcl

# target density a margin above the padded cells' share of the free core
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pad_width [expr {2 * $place_pad * [[lindex [$block getRows] 0] getSpacing]}]
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  } else {
    set cell_area [expr {$cell_area + ([$master getWidth] + $pad_width) * double([$master getHeight]) / $dbu / $dbu}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set density [expr {min(0.95, $cell_area / ($core_area - $macro_area) + $place_density_margin)}]
puts [format "placement density %.3f" $density]

# global placement, then pins from the cells' positions, then again with timing
if {$level eq "rast_top"} {
  source flow/rast_top/place_setup.tcl
} else {
  global_placement -skip_io -density $density -pad_left $place_pad -pad_right $place_pad
  source flow/$level/pins.tcl
  global_placement -timing_driven -density $density -pad_left $place_pad -pad_right $place_pad
}

# the lane's packer drivers are sized for the top's wire to its east edge
if {$level eq "rast_lane"} {
  source $::env(OUTLINE)
  set run [expr {3 * ($lane_width + $channel_x) + $margin_east}]
  set_load [expr {$run * $output_wire_ff_per_um}] [get_ports {pack_valid pack_data[*]}]
}

# electrical repair
repair_tie_fanout [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout [lindex $tie_high 0]/[lindex $tie_high 1]
if {$level ne "rast_top"} {
  buffer_ports -buffer_cell $buffer_cell
}
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
legalize

# setup repair with SLVT available, the platform's own exclusions kept
unset_dont_use *_ASAP7_75t_SL
set_dont_use $dont_use_cells
estimate_parasitics -placement
repair_timing -setup -setup_margin [dict get $setup_margin $level]
if {$level eq "rast_top"} {
  # repair may resize the port buffers, so they are legalized with the rest
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
}
legalize
optimize_mirroring
tee -file $reports/place_check.txt {check_placement -verbose}

# reports at SS, ideal clock, with the SDC's own loads
read_flow_constraints
estimate_parasitics -placement
tee -file $reports/place_check_setup.txt {check_setup -verbose}
tee -file $reports/place_timing.txt {report_worst_slack -max -digits 1}
tee -file $reports/place_timing.txt -append {report_tns -max -digits 1}
tee -file $reports/place_timing.txt -append {report_worst_slack -min -digits 1}
tee -file $reports/place_timing.txt -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $reports/place_paths.txt
tee -file $reports/place_area.txt {report_design_area}
tee -file $reports/place_cells.txt {report_cell_usage -verbose}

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
set share [expr {double($slvt_cells) / $std_cells}]
set channel [open $reports/place_vt.txt w]
puts $channel [format "SLVT cells %d of %d (%.1f%%), limit %.0f%%" $slvt_cells $std_cells \
  [expr {100 * $share}] [expr {100 * $slvt_share_limit}]]
close $channel
if {$share > $slvt_share_limit} {
  puts "WARNING: SLVT share [format %.1f [expr {100 * $share}]]% is over the limit"
}

# supplies of the buffers that repair added
global_connect

write_db $level_dir/5_place.odb
write_def $level_dir/5_place.def
write_verilog $level_dir/5_place.v
