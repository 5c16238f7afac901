source flow/platform.tcl
source flow/settings/cts.tcl
read_libraries ss
read_db $::env(DB)
# place, cts or final, with SPEF read for final
set stage $::env(STAGE)
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_flow_constraints
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer [dict get $clock_rc_layer $level]
if {$stage eq "final"} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc net_hpwl {net} {
  global dbu
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}
}

# routed length by layer from the wire's paths
proc net_routed {net} {
  global dbu
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set lengths {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set point [$decoder getPoint]
      set layer [[$decoder getLayer] getName]
      if {[llength $previous] && [lindex $previous 2] eq $layer} {
        set length [expr {(abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])) / double($dbu)}]
        set sum [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
        dict set lengths $layer [expr {$sum + $length}]
      }
      set previous [list {*}[lrange $point 0 1] $layer]
    } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      if {[llength $previous]} {
        set previous [list {*}[lrange $previous 0 1] [[$decoder getLayer] getName]]
      }
    }
  }
  return $lengths
}

# slack and clock arrivals at SS of each path in PATHS (one from-to pair a
# line), then each net with its half-perimeter and its routed length by layer
set out [open $::env(OUT) w]
set report_file $::env(OUT).path
set channel [open $::env(PATHS)]
foreach line [split [string trim [read $channel]] \n] {
  lassign $line from to
  report_checks -from [get_pins $from] -to [get_pins $to] -format full_clock_expanded \
    -fields {net capacitance slew fanout} -digits 1 > $report_file
  set report_channel [open $report_file]
  set report [read $report_channel]
  close $report_channel
  if {![regexp {slack} $report]} {
    error "no path from $from to $to"
  }
  puts $out "path $from -> $to ($stage)"
  puts $out $report
  puts $out [format "  %-50s %8s %8s  %s" net "hpwl um" "routed" layers]
  foreach {match name} [regexp -all -inline -line {^\s+(\S+) \(net\)$} $report] {
    set net [sta::sta_to_db_net [get_nets $name]]
    set routed [net_routed $net]
    set total 0.0
    set layers {}
    dict for {layer length} $routed {
      set total [expr {$total + $length}]
      lappend layers [format "%s %.1f" $layer $length]
    }
    puts $out [format "  %-50s %8.1f %8.1f  %s" $name [net_hpwl $net] $total [join $layers ", "]]
  }
  puts $out ""
}
close $channel
close $out
file delete $report_file
