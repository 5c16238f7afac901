source flow/settings/platform.tcl

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    puts "lane_power: FAIL: cannot read $path"
    exit 1
  }
  return $path
}

# typical corner, LVT first for the session's units
foreach vt $vts {
  foreach name $lib_names {
    read_liberty [need_file $lib_dir/[format $name $vt TT]]
  }
}

read_verilog [need_file $::env(NETLIST)]
link_design rast_lane
read_sdc [need_file $::env(SDC)]
read_spef [need_file $::env(SPEF)]

# One dump a lane. A read may leave the previous annotation on pins that it
# does not name, so the caller holds each read's own count to every pin.
foreach {lane vcd} $::env(LANE_VCDS) {
  puts "lane_power: lane $lane from $vcd"
  read_vcd -scope $::env(VCD_SCOPE) [need_file $vcd]
  report_activity_annotation
  report_power -digits 6
  puts "lane_power: end of lane $lane"
}
