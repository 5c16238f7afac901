Top placement
=============

The top was placed on the lane's abstract and SS view, on the die that the
lane's outline gives (451.9 x 677.7 um), with the lanes in a 4x4 array in R0,
the SRAM mirrored against the west edge and 10.4 to 10.8 um channels.

First attempts
--------------

Timing-driven global placement of the whole top diverged::

    [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
    [WARNING GPL-0999] Revert to iter:   76 overflow: 0.234 HPWL: 1650572674
    [INFO DPL-0005] Max displacement: +/- 2222 sites horizontally, +/- 370 rows vertically.

and detailed placement then ran for over half an hour without finishing. A
placement without timing converged, but detailed placement failed on 317
cells. Those were the issue, walker and input registers: with nothing
holding them, global placement had pulled them to the centre of the die,
between the sixteen broadcast strips they feed, into the 8 um channels::

    u_issue.g_triangle[0].entry_beat_n[4]   SDFHx1  249.0 389.6
    u_walker.walked[243]                    SDFHx1  249.0 299.0
    u_input.skid[246]                       SDFHx1  247.5 307.4

Fixes, one at a time
--------------------

.. list-table::
   :header-rows: 1

   * - Cause seen
     - Fix
   * - top logic spread into the channels
     - the rest of the top's logic is fenced into the west region, around
       the attribute bands, as the plan places it
   * - port buffers (6,201) placed by the placer along the edges, many over
       the lanes
     - port buffers sit beside their pins before the placement that counts
   * - cells added by buffering and repair join no group, and the legalizer
       keeps them out of every region (535, then 43 failures)
     - added cells inside the west region join its group
   * - repair put 22,185 buffers on 4,163 nets, most on the lane outputs
       that run over the lanes to the east edge
     - those wires are left to repair (the lanes drive them for the M6 run,
       as planned); 15,726 buffers remained, on 1,580 nets
   * - repair buffers joined a broadcast strip and overfilled it
       (``DPL-0017 cannot place instance g_lane[0].u_bcast/data_n[82]``)
     - each broadcast register gets a 3 um strip at its lane's west edge,
       and added cells stay out of the strips
   * - repair_timing resized the fixed port buffers, so 32 cells overlapped
       at the final check (``DPL-0033``)
     - the port buffers are released before the last legalization

Result
------

With these fixes global placement converged in every region, both
legalizations passed, and repair_timing took the worst slack from -2,095 ps
(the reset from the top's register to lane 15, the far corner) to -351 ps::

    0*  ... -2094.778  -250836.9  -534482.6  1337  g_lane[15].u_lane/rst_n
    final ... -350.922  -118457.8  -165299.9  1155  u_walker.depth[29]/D

The placed top, after the last legalization and with the reports' own
estimate::

    worst slack max -378.2
    tns max -179264.7
    worst slack min 10.2
    SLVT cells 2792 of 60925 (4.6%), limit 35%
    Design area 244326 um^2 80% utilization.

check_placement and check_setup are clean, and the floorplan and scan check
passes all 27 of its items on the placed database (broadcast registers in
their strips, attribute stages in their halves, pins in their bands). The
worst path runs from ``u_walker.a1[73]`` to ``u_walker.value[61]``.

The lane outputs that repair was told to leave alone break the slew limit:
2,664 pins, the worst 752 ps against 320 ps at the port buffers of the far
lanes. The lane's drivers were sized for 59 fF of M6, but the placement
estimate uses the platform's average layer. Whether the M6 route holds them
must be seen at global route; if not, those wires need repeaters in the
channels.

The remaining misses are the walker's one-cycle loop (candidate carry,
priority pick, and the select spreading to about 450 walker flops), as the
RTL's rough placement had shown, and the broadcast and reset wires across
the die. The top is not within 5% of the period. The M6 budget of R14 holds:
973 wires over the last lane of each row use 42.4 to 42.6% of the free M6
tracks (limit 75%).

Not run: clock tree, routing, hold at FF, the top in scan_shift.
