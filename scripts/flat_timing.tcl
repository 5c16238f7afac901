source flow/settings/platform.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
# NO_SPEF=1 leaves out parasitics and clock trees, for netlists before routing
set estimate [expr {[info exists ::env(NO_SPEF)] && $::env(NO_SPEF) eq "1"}]
set lane_copies 16
set skew_limit 100.0
set failures 0

proc judge {ok message} {
  global failures
  if {$ok} {
    puts "  pass: $message"
  } else {
    incr failures
    puts "  FAIL: $message"
  }
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    puts "  FAIL: cannot read $path"
    exit 1
  }
  return $path
}

if {$corner ni {ss ff} || $mode ni {func scan_shift}} {
  puts "  FAIL: CORNER must be ss or ff and MODE func or scan_shift (got $corner, $mode)"
  exit 1
}

# liberty of one corner, LVT first for the session's units
set tag [dict get $corner_tags $corner]
foreach vt $vts {
  foreach name $lib_names {
    read_liberty [need_file $lib_dir/[format $name $vt $tag]]
  }
}
read_liberty [need_file $sram_lib]

# the lane as a module, not as its timing view
read_verilog [need_file $::env(LANE_NETLIST)]
read_verilog [need_file $::env(TOP_NETLIST)]
link_design rast_top

set lanes {}
for {set k 0} {$k < $lane_copies} {incr k} {
  set lane [get_cells -quiet "g_lane\\\[$k\\\].u_lane"]
  if {[llength $lane] != 1 || [get_property $lane ref_name] ne "rast_lane"
      || [llength [get_cells -quiet "g_lane\\\[$k\\\].u_lane/*"]] < 1000} {
    puts "  FAIL: g_lane\[$k\].u_lane is no rast_lane module from $::env(LANE_NETLIST)"
    exit 1
  }
  lappend lanes [get_full_name $lane]
}

if {$estimate} {
  puts "ESTIMATE: no parasitics (wires without delay) and ideal clocks; skew and annotation are not checked"
} else {
  read_spef [need_file $::env(TOP_SPEF)]
  need_file $::env(LANE_SPEF)
  foreach lane $lanes {
    read_spef -path $lane $::env(LANE_SPEF)
  }
  # the mean arrival that the port delays refer to needs the propagated tree
  set ::clock_tree_built 1
}

read_sdc [need_file constraints/rast_top.$mode.sdc]
if {$mode eq "scan_shift"} {
  # with scan_en held high no edge passes a clock gate in OpenSTA, so its
  # registers would go untimed; shift is timed with scan_en free instead
  unset_case_analysis [get_ports scan_en]
}
if {!$estimate} {
  set_propagated_clock [all_clocks]
}

# slack
set setup [worst_slack -max]
set hold [worst_slack -min]
puts "flat timing rast_top, $lane_copies lanes, corner $corner, mode $mode"
# an untimed design reports an infinite slack
judge [expr {$setup >= 0 && $setup < 1e6}] "worst setup slack [format %.1f $setup] ps (at least 0)"
judge [expr {$hold >= 0 && $hold < 1e6}] "worst hold slack [format %.1f $hold] ps (at least 0)"
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# clock arrival spread over the flops of both levels, SRAM left out
if {!$estimate} {
  set latencies [::clock_arrival::latencies [list fakeram_256x64]]
  set arrivals {}
  dict for {clock pins} $latencies {
    dict for {pin corners} $pins {
      dict for {name seconds} $corners {
        lappend arrivals [list [expr {$seconds * 1e12}] [get_full_name $pin]]
      }
    }
  }
  if {[llength $arrivals] < 1000} {
    judge 0 "clock arrivals found at [llength $arrivals] register pins"
  } else {
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] early early_pin
    lassign [lindex $arrivals end] late late_pin
    set skew [expr {$late - $early}]
    judge [expr {$skew <= $skew_limit}] \
      "clock skew [format %.1f $skew] ps over [llength $arrivals] register pins (at most $skew_limit)"
    puts "    earliest [format %.1f $early] ps at $early_pin"
    puts "    latest [format %.1f $late] ps at $late_pin"
  }

  proc driven_pins {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0 || $net eq "NULL"} {
      return 0
    }
    return [expr {[llength [get_pins -quiet -of_objects $net]] - 1 + [llength [get_ports -quiet -of_objects $net]]}]
  }

  # an input port or a cell output that drives nothing (the tree's dummy
  # loads) has no parasitics to annotate
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $text \
        -> count listed partial]} {
    judge 0 "report_parasitic_annotation gave no count: [string range $text 0 300]"
  } else {
    set unannotated {}
    set unloaded 0
    set floating 0
    foreach name $listed {
      set port [get_ports -quiet $name]
      set pin [get_pins -quiet $name]
      if {[llength $port] == 1 && [get_property $port direction] eq "input"
          && [llength [get_nets -quiet $name]] == 1
          && [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]] == 0} {
        incr unloaded
      } elseif {[llength $port] == 0 && [llength $pin] == 1 && [get_property $pin direction] eq "output"
          && [driven_pins $pin] == 0} {
        incr floating
      } else {
        lappend unannotated $name
      }
    }
    if {[llength $unannotated] + $unloaded + $floating != $count} {
      judge 0 "report_parasitic_annotation listed [expr {[llength $unannotated] + $unloaded + $floating}] of $count drivers"
    }
    judge [expr {[llength $unannotated] == 0 && $partial == 0}] \
      "nets without parasitics: [llength $unannotated] unannotated, $partial partially, $unloaded unloaded input ports and $floating unconnected cell outputs left out (none allowed: [lrange $unannotated 0 4])"
  }
}

if {$estimate} {
  puts "flat_timing: ESTIMATE only, skew and parasitics unchecked, so this is no pass"
  exit 1
}
if {$failures > 0} {
  puts "flat_timing: $failures failed"
  exit 1
}
puts "flat_timing: passed"
