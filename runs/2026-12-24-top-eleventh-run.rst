Top, eleventh run: the tenth run's regressions traced and mended
=================================================================

The tenth run (runs/2026-12-23-top-tenth-route.rst and
runs/2026-12-24-top-tenth-signoff.rst) failed three sign-off checks that
the eighth pass had passed (routing, clock pin slew, drop on VDD) and read
worse than the eighth pass on setup, port skew, drop on VSS, M7 width and
flat skew. Its top RTL and netlist are those of the eighth pass; the
causes were looked for in its layout, on its final database with the
flow's own extraction at SS (10_final.spef), which reads the same worst
setup path as sign-off (-234.5 ps at u_issue.credit_return[7]).

Causes on the tenth run's final database
----------------------------------------

.. list-table::
   :header-rows: 1

   * - Miss
     - What the database shows
     - Mend (flow of this run)
   * - setup, lane credits into u_issue.credit_return, -234.5 ps
     - The lanes' clock pins arrive at 428 to 489 ps, lanes 2 and 3 at
       549 ps. The H-tree's quarter buffer clk_lane_quarter_1_0 drove
       four leaves and four broadcast taps, each about 130 um away, on one
       net; routed, its far ends saw 471 ps of slew at the leaves of lanes
       2 and 3 (261 to 323 ps at the other two). The worst credit path
       starts at lane 3's clock pin 100 ps after lane 4's. The placed
       estimate at the tree stage had shown every lane within 16 ps of its
       broadcast registers (reports/cts_taps.txt).
     - A column buffer (BUFx16f) for each column of a quarter, at the
       channel crossing between its two rows, drives that column's two
       leaves and broadcast taps (flow/rast_top/clock_tree.tcl).
   * - clock pin slew, 61.0 ps at TT at u_issue.queue_read[1]
     - The pin hangs on a leaf delay chain (clk_leaf_delay_342) shared
       with engine_id_q[0]: the chain stands at the first of them, at the
       west edge (1, 424 um), and drives the other 99 um away.
     - The early sinks of a leaf are split into groups no wider than the
       tree builder's cluster diameter (25 um), each with its own chain at
       its centre.
   * - port-register skew, 86.5 ps at SS
     - The earliest port register is u_attr_south/out_valid, 640.6 ps
       against the mean of 727.1 ps, then u_attr_north/out_valid at
       659.9 ps; the other 255 clock pins of the south stage lie between
       700.2 and 705.7 ps. Each out_valid is the one ungated register on
       its stage's tap, behind three tree buffers; the leaf chains, which
       go by the mean of both corners, gave it none, and after the tree
       stage it came 64 ps before its stage's registers at SS (placed
       estimate).
     - The stages' ungated registers get BUFx4 delay cells up to the SS
       mean of their stage's gated registers (2 and 1 on this run).
   * - drop, 2.83% on VDD and 3.38% on VSS
     - The worst cells are BUFx12f packer repeaters in the channel east of
       the third column at (370.6, 85 to 88) um, at the west end of the
       channel's rows, which start at 370.0 um. The nearest M5 strap that
       reaches those rows stands at 374.8 um; one at 369.4 um ends west of
       them. The repeaters took their current 4.2 um along the M1 and M2
       rails. The eighth pass's BUFx4 repeaters drew less on the same grid.
     - A pair of M5 straps in each vertical channel over its column of
       repeaters, at the lane pitch (flow/rast_top/grid.tcl).
   * - drc, 227 violations of M7.W.2
     - The grid over the lanes had M7 straps 2.0 um wide every 10.8 um,
       against the deck's 0.64 um.
     - Straps of 0.544 um every 2.7 um, a little more metal (20.1% of the
       width for each net against 18.5%).
   * - routing, one M2 spacing violation at lane 8
     - The ECO stage's detailed route left one violation, and the stage
       went on.
     - The ECO stage routes the nets named by the violations that its
       route leaves again, up to three rounds, and reports what is left.
   * - flat skew over both levels, 304.3 ps at SS
     - The earliest register is u_attr_south/out_valid; the latest are the
       lock-up latches scan_lockup_4 to 7 (927 to 945 ps) in the
       broadcast strips of lanes 2 and 3, whose taps hang on the same
       quarter net (tap inputs at 759 ps against 631 to 692 ps elsewhere).
     - The column buffers and the stage delays above.

The eleventh run
----------------

``make top`` from the grid stage with the flow of commit 4c47811 on the
lane of runs/2026-12-23-depth-range-lane.rst; placement read the same as
the tenth run's (placement is not touched by the grid's straps). Stage
times: grid 291 s, placement 281 s, tree 1,443 s, global route 1,487 s,
detailed route 3,313 s (1 violation left, again at lane 8's west edge).

- Tree stage: setup -30.6 ps, hold +5.0 ps (tenth run -83.2 and -39.1);
  stage delays 2 at the south stage's out_valid (58.8 ps early) and 1 at
  the north stage's (36.0 ps).
- Global route: overflow 237 after its rounds (tenth run 480); after the
  swaps -149.1 ps (walker), hold -2.5 ps; the lane credit class is gone
  from the class report (tenth run -64.0 ps).
- ``signoff run --only slack,clocks,electrical -j 4`` on the routed
  database before its ECO (scratch configuration with files.odb only):
  port-register skew 54.3 ps at SS on 4 of 1,044 (tenth run's routed
  database 82.6 ps), within its limit at TT and FF; clock pin slew within
  its limit; setup -224.1 ps on 314 (walker, unsized scan flops, which
  the ECO sizes), outputs -132.0 ps on 21, hold -41.5 ps at FF; 910 slew
  pins at SS.
- ECO: at its start, by the flow's extraction, the credit class read
  -81.1 ps (tenth run -265.1 ps); 1,226 hold delay cells; its detailed
  route left 2 M2 spacing violations, between lane 8's obstruction and
  net19709 at (70.835, 378.306) um and between lane 9's and
  scan_wire_263_net at (173.651, 376.560) um, and three rounds of routing
  those nets again left the same 2 (each round about 40 minutes).
- Final stage, flow's extraction at SS: setup -311.0 ps, hold -36.8 ps.
  GDS written.

What was not run
----------------

No sign-off run, full or partial, on the eleventh run's final database,
and none of the project's checks: the session ran out of time. The
routing repair loop does not clear the violations at the lanes' west
edges; that is open. The eleventh run's figures above are the flow's own
or pre-ECO sign-off subsets, not sign-off figures.
