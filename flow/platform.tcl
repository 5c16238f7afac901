source flow/settings/platform.tcl
set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set reports $level_dir/reports
file mkdir $reports
set_thread_count $threads
source $platform_dir/liberty_suppressions.tcl

proc corner_libs {corner} {
  global lib_dir lib_names vts corner_tags
  set tag [dict get $corner_tags $corner]
  set libs {}
  foreach vt $vts {
    foreach name $lib_names {
      lappend libs $lib_dir/[format $name $vt $tag]
    }
  }
  return $libs
}

# one corner a session, with the macros' views for the top
proc read_libraries {corner} {
  global level level_dir sram_lib
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  if {$level eq "rast_top"} {
    read_liberty $sram_lib
    read_liberty $::env(LANE_DIR)/rast_lane_$corner.lib
  }
}

# slow and fast together for repair after the tree, each with its own macro views
proc read_corners {corners} {
  global level sram_lib
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
    if {$level eq "rast_top"} {
      read_liberty -corner $corner $sram_lib
      read_liberty -corner $corner $::env(LANE_DIR)/rast_lane_$corner.lib
    }
  }
}

proc read_physical {} {
  global tech_lef cell_lefs sram_lef level
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  if {$level eq "rast_top"} {
    read_lef $sram_lef
    read_lef $::env(LANE_DIR)/rast_lane.lef
  }
}

# the flow times func with scan_en free, so that shift paths are timed and repaired;
# scan_en itself only changes in scan shift, so its own paths get the shift period
proc read_flow_constraints {} {
  global level
  read_sdc constraints/$level.func.sdc
  unset_case_analysis [get_ports scan_en]
  # scan_en changes only in scan mode, where the clock runs at 100 MHz, so
  # its paths have ten cycles of the functional clock; sign-off times them
  # in scan_shift at 10 ns
  set_multicycle_path 10 -setup -from [get_ports scan_en]
  set_multicycle_path 9 -hold -from [get_ports scan_en]

  # Before the tree the clock is ideal and the lane clock pins carry no
  # latency of their own: with an ideal clock the timer takes a macro's
  # registers to switch at the ideal edge, and subtracts the view's clock
  # tree path from its clock-to-output arcs and from the capture edge of its
  # checks (the reports' "macro clock tree delay"), which is what the tree
  # will make of them. Setting the pins early by the lane's insertion as well counted it
  # twice: paths out of a lane read 319.5 ps early and paths into it as much
  # late.
}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}
