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
   * - final database (extracted, SS)
     - -357.0
     - -126.8
     - --
     - walker value step; first pass -332.6 ps and -171.0 ns

The scan outputs of the west lanes were left out of the repeaters, and
their 300 um wires were the worst paths of the global route (R17).

Failing endpoints of the final database by unit, at SS for setup and at FF
for hold, from the flow's extraction (the first pass in brackets):

.. list-table::
   :header-rows: 1

   * - Unit
     - Setup endpoints
     - Worst setup (ps)
     - Hold endpoints
     - Worst hold (ps)
   * - walker
     - 336 (341)
     - -357.0 (-332.6)
     - 252 (180)
     - -72.0 (-61.6)
   * - issue
     - 54 (68)
     - -338.6 (-297.1)
     - 30 (23)
     - -25.6
   * - packer outputs (``pack_data``, ``pack_valid``)
     - 448 (864)
     - -251.3 (-360.2)
     - --
     - --
   * - broadcast registers
     - 183 (162)
     - -237.3 (-190.9)
     - 29 (172)
     - -55.6
   * - prep
     - 201 (225)
     - -82.9 (-82.2)
     - --
     - --
   * - scan outputs, rate table, lane inputs, input
     - 12
     - -179.0
     - 13
     - -59.9

The repeaters halved the failing packer outputs and took 109 ps off their
worst, and with the lanes' outputs seen as they are the total fell by a
quarter. The walker, the issue unit and the far broadcast
registers (R20) got worse by 24 to 46 ps, since placement no longer traded
them against lane inputs that seemed to fail, and they now set the worst
slack.

ECO trial
---------

With the ECO stage's repair on (threshold swaps and sizing for setup, then
hold), the second pass's routed database read -420.7 ps and -204.5 ns at
SS with both corners loaded and 20 ps of margin. Setup repair made 5,203
moves (1,293 upsized, 3,910 threshold swaps) and ended at -266.8 ps and
-94.1 ns, 1,161 endpoints; the worst stayed on the far broadcast registers
(R20). Hold repair then found 8,414 endpoints under its 20 ps margin
(-72.0 ps) and, with the incremental router open for each buffer, had not
finished a first iteration after 15 minutes, so it was stopped and the
top's repair left off. The routed database goes on unrepaired.

Sign-off checks
---------------

``signoff run signoff/rast_top.toml --only slack,electrical,clocks,structure,equiv``
on the final database (own output folder):

.. list-table::
   :header-rows: 1

   * - Item
     - First pass (full run)
     - Second pass
   * - setup, SS
     - -332.6 ps, 802 endpoints, 115 ns in all
     - -357.0 ps, 786 endpoints, 120 ns in all
   * - output setup, SS
     - -325.0 ps, 694 of 5,426, 56 ns
     - -217.2 ps, 205 of 5,426, 6.9 ns
   * - hold, FF
     - -61.6 ps, 384 endpoints
     - -72.0 ps, 321 endpoints
   * - slew, SS
     - 2,464 pins, worst 1.712 ns
     - 909 pins, worst 1.183 ns
   * - port-register skew, SS
     - 135.7 ps (limit 50)
     - 126.4 ps
   * - clock slew, TT
     - 134.2 ps on 90 pins (limit 60)
     - 121.0 ps on 90 pins
   * - structure, equiv
     - pass
     - pass

.. code-block:: text

   fail setup/func/SS: -0.35698 ns (at least 0), u_walker.value[31]$_DFF_P_/QN to u_walker.value[11]$_DFF_P_/D; 786 of 24491 endpoints miss, by 120 ns in all
   fail output_setup/func/SS: -0.21716 ns (at least 0), g_lane[8].u_lane/pack_data[289] to pack_data[2849]; 205 of 5426 endpoints miss, by 6.854 ns in all
   fail hold/func/FF: -0.071995 ns (at least 0), u_walker.remaining[2]$_DFF_P_/QN to u_walker.walked[117]$_DFF_P_/SI; 321 of 24491 endpoints miss, by 6.476 ns in all
   fail slew/func/SS: 909 pins over; worst _57786_/A 1.183 ns (at most 0.32), _57778_/A 0.9557 ns (at most 0.32)

The SLVT share of the top is 1.0% (701 of 73,195 cells) and 97.5% of its
flops sit behind clock gates (scripts/check_shares.tcl).

Not run
-------

The full sign-off of this database, so its DRC, LVS, routing, power and
supply drop were not judged (the first pass's full run stands for them);
flat timing, scan shift and four-state simulation were run on the first
pass only.
