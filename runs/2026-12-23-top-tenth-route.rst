Top, tenth run: the flow of the ninth pass on the lane with the depth fix
========================================================================

The top was built by ``make top`` from an empty build folder on the views of
the lane of runs/2026-12-23-depth-range-lane.rst, with the flow of the
ninth pass (runs/2026-12-23-top-ninth-route.rst) unchanged up to its ECO
stage. The ECO stage differs from the ninth pass's only in its hold batch,
whose endpoint search now takes the 5 ps margin in ps and which reports
the time of its search and insertions. No other closure work went into
this run.

Stage times on 15 cores, with the lane's sign-off and power runs beside it
for the first hour: synthesis 31 s, grid 309 s, placement 277 s, stitch
50 s, tree 1,462 s, global route 1,536 s, detailed route 3,245 s (8
threads, 1 violation left, 2,843,079 um of wire).

Global route
------------

After ten overflow rounds the global route left an overflow of 480 (331 on
M6, 128 on M4), against 325 on the ninth pass. The threshold swaps took
the estimate from -187.8 ps to -106.6 ps (TNS -21.2 ns, 6.0% SLVT), against
-159.5 ps on the ninth pass; hold read -110.5 ps. The walker's step is the
only class with more than two endpoints under zero (284, -106.6 ps).

Routed database, before the ECO
-------------------------------

runs/route_top_tenth_run.png is the routed database before the ECO, drawn
by flow/route_image.py from a DEF of 9_route.odb: the lanes in outline,
the SRAM and the top's logic on the west side, repeaters in blue, clock
cells and wires in red (the clock gates of the broadcast copies and stages
among them).

The routed database (9_route.odb) was judged by ``signoff run --only
rtl,slack,clocks,electrical -j 4`` with a scratch configuration that
differs from signoff/rast_top.toml only in files.odb (and has no GDS).
Sign-off extracts its own parasitics. These are figures of a layout
without its ECO, repair and fill, so they are not the top's sign-off.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - setup, registers, SS
     - -199.8 ps on 324 of 26,217 endpoints (35.1 ns in all): walker
       about 290 (-158.7 ps), attribute stage 19 (-95.1 ps), lane
       ``pack_ready`` inputs 7 (-199.8 ps, 400 ps of input budget and
       376 ps of repeaters from the port to lane 0), issue 6
   * - setup, outputs, SS
     - -30.8 ps on 3 of 5,426 (``pack_valid[0]``)
   * - hold, FF
     - -62.5 ps on 342 endpoints at FF: 246 scan inputs (SI) of the
       broadcast copies' data registers, 76 data inputs of the issue queue,
       8 of the input skid; at SS -87.2 ps on 191, 178 of them the copies'
       scan inputs
   * - slew
     - 716 pins over 320 ps at SS, worst 621 ps at a repeater's input
   * - port-register skew
     - 82.6 ps at SS and 59.4 ps at TT (limit 50 ps)
   * - rtl
     - pass, 7 of 41,952 compare points on random runs, the same list as
       on the scan netlist (runs/2026-12-23-depth-range-lane.rst). Yosys
       stops on the routed netlist as written, where the tree's net and
       cell ``clk_attr_1_feed_0`` share a name, so the check ran on a copy
       whose 2,928 such nets took the suffix that the final stage gives
       them (``_net``).

The flow's own extraction at the start of the ECO stage read -265.1 ps
(a lane credit to the issue unit), packer outputs -203.2 ps on 842
endpoints and hold -164.4 ps. As on the eighth pass, its output figures
disagree with sign-off's, whose output budget differs from the flow SDC's.

ECO and final
-------------

The ECO stage kept 1,175 long nets and the 2,919 cells on them, and sized
355 of 355 scan flops up before its setup repair. repair_timing found 1,423
endpoints under the 20 ps margin at -265.1 ps and ended at -247.4 ps
(4,491 cells resized, 91 pin swaps, 844 endpoints left), in about ten
minutes.

The hold batch's first pass found 252 endpoints under 5 ps in 1 s and put
in 355 delay cells in 525 s (60 refused, RSZ-3017, at scan inputs of the
broadcast registers on kept nets), about 1.5 s a cell. On the lane's
global-route database the same insert_buffer took 6 to 12 ms a cell.
Stack samples of the top's process (gdb, three samples) were all in the
same place::

    grt::FastRouteCore::run()
    grt::GlobalRouter::updateDirtyRoutes(bool)
    est::EstimateParasitics::updateParasitics()
    est::IncrementalParasiticsGuard::~IncrementalParasiticsGuard()
    rsz::insert_buffer_before_load_cmd(...)

Each insertion closes a parasitics guard, which asks the open incremental
global route to route the dirty nets at once, and on the top's congested
route (an overflow of 480) every such call runs the maze router. This is
why the ninth pass's batch did not finish its first pass. Keeping the
parasitics of the insertions off the global router (for example inserting
before the incremental route is opened, or with placement parasitics for
the batch) is the next change to try; it was not tried here.

The second pass put in 18 cells for 82 endpoints in 24 s and the third
none, 373 delay cells in all. 7,433 nets were routed again; the detailed
route read 51,210 violations after its first iteration and left 1. The
stage took 5,481 s, the final stage 187 s and the GDS 44 s. The flow's
extraction read -312.6 ps and hold -95.0 ps after the ECO, and -234.5 ps
and hold -42.3 ps at the final stage.

Final database
--------------

``signoff run signoff/rast_top.toml --only
rtl,slack,clocks,electrical,placement,routing -j 6`` on the final database
of this commit's flow: placement passes, and rtl passes with the same 7 of
41,952 compare points on random runs as on the scan and routed netlists
(points.txt identical). Every other compare point is proved.

What was not run
----------------

No full sign-off run, no DRC, LVS, equivalence, power or drop check, and
none of the project's scripts at the top (flat timing, check-scan,
check-xprop, check-shares, check-toggles, power ratios) was run on the
tenth run's final database.
