Top, second routed pass
=======================

The top was placed and routed again on the signed-off lane's views with two
changes to placement, and its ECO stage now repairs the routed database.

Cause and fix
-------------

Before the tree the flow set each lane clock pin early by the lane's
insertion. With an ideal clock the timer already takes a macro's registers
to the ideal edge: it subtracts the view's clock tree path (286.9 ps at SS)
from the lane's clock-to-output arcs and from the capture edge of its
checks, and the reports show it as "macro clock tree delay". The insertion
was counted twice (R22). A probe on the earlier trial's placement read the
same paths both ways:

.. list-table::
   :header-rows: 1

   * - Path at placement (SS)
     - Lane pins early by 319.5 ps
     - No latency on the lane pins
   * - ``pack_ready[0]`` to lane 0
     - -289.4 ps
     - +30.1 ps
   * - lane 0 to ``pack_valid[0]`` (two repeaters)
     - met, arrival 292.8 ps
     - -42.3 ps, arrival 612.3 ps
   * - worst slack, total
     - -343.6 ps, -5.6 ns
     - -43.4 ps, -0.2 ns

So placement repair had worked on lane inputs that did not fail and had
seen no miss on the packer outputs, which missed by 325 ps once routed.
The flow now sets no latency on the lane pins before the tree.

The packer outputs of the two west lane columns get a BUFx4 repeater in
each channel that they cross before the east column (3,852 in all, R19).
The trial build had stood them at their lane pins' height, all in the lower
third of each row, and its global route overflowed by 258 in one channel.
They now stand on the line from the lane pin to the port buffer on the
east edge, whose pins are spread over the row.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Note
   * - placement (SS, ideal clock)
     - -22.6
     - -0.02
     - +10.2
     - only ``scan_in[7]`` to lane 3, a connection that stitching
       replaces; every functional path meets (first pass: -157.7 ps on
       ``pack_ready`` with the insertion counted twice)
   * - clock tree (placement parasitics)
     - -104.7
     - -28.3
     - +3.4
     - walker to issue, issue to the far broadcast registers (R20)
   * - global route (estimate), before repair
     - -384.0
     - --
     - -165.9
     - first pass -557.7 ps; overflow 36 after 15 rounds (first pass 6)
   * - global route, after repair
     - -508.4
     - -141.7
     - -100.9
     - lane 12's ``scan_out[1]``, 75.6 fF unbuffered to the east edge
       (R17); packer outputs of lane 8 -344.9 ps
   * - detailed route
     - --
     - --
     - --
     - 0 violations after 6 optimization iterations, 81 min (10 of them
       paused), 17.2 GB peak

The scan outputs of the west lanes were left out of the repeaters, and
their 300 um wires are now the worst paths of the global route (R17).
