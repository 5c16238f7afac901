source flow/platform.tcl
source flow/settings/scan.tcl
read_physical
read_libraries ss
read_verilog $level_dir/1_synth.v
link_design $level

set block [ord::get_db_block]
set db [ord::get_db]
set enable [$block findNet scan_en]
if {$enable eq "NULL"} {
  error "no net scan_en in $level"
}

# every flop becomes its scan twin with SE on scan_en; SI loops to the
# flop's own QN until the chains are stitched, so shifting holds each value
set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $scan_swaps $name]} {
    set scan_master [$db findMaster [dict get $scan_swaps $name]]
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    incr swapped
  } elseif {[$master isSequential] && ![string match ICG* $name] && ![$master isBlock]} {
    lappend plain "[$inst getName] $name"
  }
}

set report [open $reports/scan.txt w]
puts $report "scan flops: $swapped"
puts $report "flops without a scan twin: [llength $plain]"
foreach line $plain {
  puts $report "  $line"
}
puts $report "chains: unstitched, each SI tied to its own QN"
close $report
if {[llength $plain]} {
  error "[llength $plain] flops have no scan twin, see $reports/scan.txt"
}

write_db $level_dir/2_scan.odb
write_verilog $level_dir/2_scan.v
