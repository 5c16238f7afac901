source flow/platform.tcl
set corner $::env(CORNER)
read_libraries $corner
read_db $::env(DB)
set ::clock_tree_built 1
read_flow_constraints
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# mean insertion of the lane, from the lane views
set channel [open $::env(LANE_DIR)/rast_lane_$corner.latency]
set lane_delay [string trim [read $channel]]
close $channel

set registers [mean_clock_arrival clk]
set arrivals {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == rast_lane" *]] {
  if {[get_property $pin lib_pin_name] ne "clk"} {
    continue
  }
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {clock corners} $arrival {
    dict for {name time} $corners {
      lappend arrivals [sta::time_sta_ui $time]
    }
  }
}
if {[llength $arrivals] != 16} {
  error "clock arrival found at [llength $arrivals] of 16 lane clock pins"
}
set lanes [expr {[tcl::mathop::+ {*}$arrivals] / 16.0}]

# offset of the lane registers from the top registers, one corner a session
# and reported only, since nothing is passed or failed here
puts [format "corner %s: top registers %.1f ps, lane pins %.1f to %.1f ps (mean %.1f), lane insertion %.1f ps" \
  $corner $registers [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $lanes $lane_delay]
puts [format "corner %s: lane registers after top registers by %.1f ps" $corner [expr {$lanes + $lane_delay - $registers}]]
