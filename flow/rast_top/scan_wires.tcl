# Stitching joins a band's flops in rows, so a chain can step from one flop
# to the next over 100 um or more (from the reset register to an attribute
# stage above the west lane column, 44.9 fF on the reset register's output).
# Where such a scan input hangs on a net with functional loads, a buffer
# beside the driver takes the scan wire off the functional path.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set scan_wire_limit [expr {round(20.0 * $dbu)}]
set scan_buffer_cell BUFx2_ASAP7_75t_L
set scan_buffers 0

foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set net [$si getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver NULL
  set other_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
    } elseif {$iterm ne $si} {
      incr other_loads
    }
  }
  if {$driver eq "NULL" || $other_loads == 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  lassign [$inst getLocation] x y
  if {abs($x - $driver_x) + abs($y - $driver_y) <= $scan_wire_limit} {
    continue
  }

  set name scan_wire_$scan_buffers
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_buffer_cell] $name]
  $buffer setLocation $driver_x $driver_y
  $buffer setPlacementStatus PLACED
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $si disconnect
  [$buffer findITerm A] connect $net
  $net setDoNotTouch $kept
  set wire [odb::dbNet_create $block $name]
  [$buffer findITerm Y] connect $wire
  $si connect $wire
  incr scan_buffers
}
puts "scan wires: $scan_buffers buffered beside their drivers"
