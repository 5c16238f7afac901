Top, sixth pass: copies in the second column's strips on their strips' taps, a reset line and SLVT on the misses
=================================================================================================================

The fifth pass (runs/2026-12-21-top-fifth-pass.rst) missed setup after its
tree by 101.4 ps with a total of 4.5 ns, and its global route was stopped
after ten rounds with 2,029 overflow around the two broadcast copies in the
third column's channel. This pass reads where that overflow came from and
what the remaining misses are made of, and fixes each in the top's own
scripts (flow/rast_top/floorplan.tcl, repeaters.tcl, place_setup.tcl and
clock_tree.tcl). All figures are on the routed lane's views (``make``,
build/rast_top), at SS for setup and FF for hold.

Causes
------

* Congestion at the copies came from the tree stage's hold buffers, not
  from the copies' wires. A global route of the fifth pass's stitched
  database (scratch script, the flow's layers and adjustments, 10 rounds,
  43 min on 4 threads) ended with an overflow of 379, 149 of it at row 0's
  packer repeaters on the south edge and 44 in the third column's channel,
  against 2,029 for the database after the tree. Of the hold buffer chains
  that the tree stage put in that channel (x 250 to 300 um), about 900 fed
  scan inputs and data inputs between each copy and the broadcast strip
  beside it, in both directions (chain heads by driver and load)::

      g_bcast_copy[0].u_copy -> g_lane[6].u_bcast/SI    165
      g_lane[6].u_bcast -> g_bcast_copy[0].u_copy/SI    164
      g_bcast_copy[1].u_copy -> g_lane[10].u_bcast/SI   140
      g_lane[10].u_bcast -> g_bcast_copy[1].u_copy/SI   137
      g_bcast_copy[0].u_copy -> g_lane[6].u_bcast/D      91
      g_bcast_copy[1].u_copy -> g_lane[10].u_bcast/D     86

  The scan stitcher chains the copy's flops with the strip's flops beside
  them, and the copy and the strip hung on taps of their own, each behind
  eight delay buffers, so the derate on those unshared clock paths made
  every short hop between them miss hold at FF.
* The third column's channel also holds the repeaters of the first
  column's packer outputs, 320 a row.
* The remaining setup misses after the fifth pass's tree are mostly
  data: the walker's step (943 ps), the reset register's wire to the far
  strips (789 ps through 23 repair buffers about 30 um apart), the walker
  into the issue unit. A trial on the fifth pass's database after its tree
  (scratch script, the change below, no other step) swapped the 1,887 LVT
  cells on paths under the 60 ps margin to SLVT and took setup from
  -101.4 ps and -4.51 ns to -29.5 ps and -0.06 ns (walker -7.7 ps; hold
  unchanged at -4.8 ps).

Changes
-------

.. list-table::
   :header-rows: 1

   * - Cause
     - Change
   * - hold buffers between copy and strip
     - Each copy stands in the broadcast strip of the second column's lane
       in its row (lanes 5 and 9, 502 cells in 3.0 x 157.7 um) and hangs on
       that strip's tap (flow/rast_top/floorplan.tcl, clock_tree.tcl).
   * - packer repeaters in the third column's channel
     - The copies moved to the second column's channel, which holds none.
       Strips of their own beside the strip there, over one row or both
       rows, left 2.1 um of the channel free, and repair's buffers from the
       lanes found no site (1 and 18 cells, DPL-0036), so the copies share
       the strip.
   * - reset to the far strips
     - A line of its own from the reset register to the strips' reset
       pins, laid out on the floorplan after placement and kept from
       repair: root and one trunk buffer per half in the second column's
       channel, one buffer per column and half between that half's rows,
       one beside each strip (27 buffers, flow/rast_top/repeaters.tcl).
   * - data on the walker's step and the other misses
     - At the end of the tree stage, every LVT cell on a path under the
       60 ps margin takes its SLVT twin of the same footprint
       (flow/rast_top/clock_tree.tcl).

Results after the tree
----------------------

Built by ``make`` from the floorplan on (commit 8716b4e), on the routed
lane's views: placement 14 min, stitching 2 min, tree stage 68 min on 4
threads. Figures at SS for setup and FF for hold, placement parasitics,
after the stage's repair; endpoints by launching and capturing unit from
``find_timing_paths`` on the stage's database (scratch script).

.. list-table::
   :header-rows: 1

   * - Figure
     - fifth pass
     - sixth pass
   * - placed WNS, TNS
     - +27.0 ps, 0
     - +26.9 ps, 0
   * - stitched WNS, TNS
     - -44.8 ps, -1.34 ns
     - -43.2 ps (lock-up latch to lane 6's scan input), -2.33 ns
   * - after the tree, before repair: WNS, hold WNS
     - -101.5, -105.1 ps
     - -13.4, -152.4 ps (after the SLVT step)
   * - after the tree: WNS (ps)
     - -101.4 (reset to lane 3's broadcast strip)
     - -13.1 (``rst_n`` to stage 1's valid)
   * - after the tree: TNS (ns)
     - -4.51
     - -0.05
   * - walker to walker: worst (ps)
     - -42.5 on 256 endpoints
     - +5.1
   * - walker to issue unit
     - -60.5
     - +107.2
   * - reset register to the strips: worst (ps)
     - -101.4
     - 0.0 (lane 15), the fourth column's strips 0.0 to 2.3, the rest
       +21.7 to +108.8
   * - issue unit to the gate copies' enables
     - none failing
     - -11.9
   * - SLVT cells
     - 1.0% after placement, not counted after the tree
     - 2,966 swapped, 4,107 of 66,982 cells (6.1%)
   * - hold WNS at FF (ps), hold buffers
     - -4.8, 5,664
     - -53.6 (rate table to an issue unit scan input), 775; repair
       stopped (RSZ-0064) with about 250 endpoints failing, most of them
       scan inputs in the issue unit, the walker and prep and the
       attribute bus inputs into stage 1
   * - leaf delay buffers (groups), useful skew
     - 1,533 (492), 52 taken off 43 chains
     - 716 (437), 28 taken off 19 chains

The hold repair left misses that the tree stage had repaired in the fifth
pass. Stage 1's registers came 65 ps after the target that 95% of the
other registers reach (fifth pass: 0.1 ps), since the target moved
earlier with fewer leaf delays, and the SLVT step made the short paths of
the swapped registers shorter too. The routed database's ECO stage repairs
hold in one batch.

Global route
------------

The stage ran on 4 threads from 02:35. Its 15 overflow rounds took
1 h 47 min, 3.5 min each at first and up to 17 min each from round 11 on,
and ended with an overflow of 365::

    Layer  Resource  Demand   Usage   Overflow
    M2     3116744   802571   25.75%    1
    M3     3979516  1007182   25.31%   94
    M4     3048460   678385   22.25%   11
    M5     3292346   666775   20.25%   89
    M6     5286017  1328407   25.13%   64
    M7     6120300   661868   10.81%  106
    Total 24843383  5145188   20.71%  365

    worst slack max -452.6
    worst slack min -143.3

.. list-table::
   :header-rows: 1

   * - Global route
     - fourth pass, first variant
     - fifth pass
     - sixth pass
   * - congested cells, overflow after round 10
     - 1,336, 1,633
     - 1,677, 2,029
     - 250, 316
   * - around the copies (x 250 to 300 um)
     - 945 cells
     - 1,178 cells
     - none
   * - row 0's packer repeaters (x 350 to 400 um, y 0 to 50 um)
     - 228
     - 223
     - 157 after round 10, 211 at the end
   * - overflow at the end
     - 1,304 after 15 rounds
     - stopped in round 11
     - 365 after 15 rounds (292 cells)

.. image:: groute_congestion_sixth_pass.png
   :width: 400

The picture (``flow/congestion_image.py`` on the final report of the
first global route, over the placed top) shows no congestion left around
the copies in the second column's channel. Most of what remains lies at
the south end of the fourth column's channel, where the repeaters of row
0's packer outputs stand; the nets in its cells are the repeaters' output
nets, which cross lane 3 on M6 to their port buffers at the east edge, and
the congestion there is vertical (143 of 157 cells after round 10).

Setup at the global route's estimate, before the stage's repair, is
-452.6 ps, where the tree stage had -13.1 ps on placement parasitics:
the gap between the placement's estimate and the routed one, about 300 ps
on the second pass, is still there. The stage's repair was running when
this record was written; the worst paths are in its report
(``groute_paths.txt``) once it ends.

The gap, by class
-----------------

To read the gap without waiting for the stage's repair, a scratch script
routed a copy of the tree stage's database with the flow's layers and
adjustments and only two overflow rounds (3 min on 4 threads), and timed
it on the global route's parasitics against placement parasitics on the
same database, both read as the flow reads them after the tree (this
script's placement figure for ``pack_valid[8]`` is -62.9 ps where the tree
stage's report gives -13.1 ps for its worst path, ``rst_n`` to stage 1).
Failing endpoints by launching and capturing unit, with the worst path's
slack on placement parasitics::

    class                       endpoints  TNS (ns)  worst  placement
    u_walker -> u_walker              287    -23.67  -115.4     +17.4
    g_lane -> pack_data               335    -12.61  -111.5     +56.1
    reset_n_q -> broadcast strips      16     -1.60  -127.1      +0.8
    u_issue -> gate copies' enables    15     -0.39   -63.7     -11.4
    g_lane -> pack_valid                6     -0.29   -96.7     -62.9
    u_issue -> u_issue                  2     -0.08   -52.4      -1.1
    u_walker -> u_issue                 3     -0.03   -10.5    +100.0

    worst slack max -127.1, tns -38.66 ns, worst slack min -70.7

With two rounds the estimate misses by 127.1 ps; after the flow's fifteen
rounds it missed by 452.6 ps, so the overflow rounds' detours cost most of
the gap. On the worst path the reset line's column buffer for lanes 3 and
7 (BUFx8, 27.6 fF) takes 247.9 ps on the global route's parasitics (the
column buffer of lanes 11 and 15 took 132.4 ps on placement parasitics
after the tree): its nets are kept from repair and the router gives them
no upper layer, and the register reaches the line's
root through ten repair buffers (311 ps from its output), since it stands
in the west region far from the root. The walker's step loses about 133 ps
and the packer outputs about 170 ps between the two estimates.

Verdict
-------

The copies' congestion is solved and the tree stage is within 13 ps, but
the global route still overflows at the south end of the fourth column's
channel and its estimate misses setup by 452.6 ps. Detailed routing was
not started. Next: the reset register beside the line's root, and the line's nets on
M6 and M7 (a routing layer range for those nets); the walker's and the
packer outputs' nets on the layers that the placement estimate assumes
(M5), or the placement estimated with the router's layers, so that repair
works on the gap; the copies' output nets buffered by a line of their own
like the reset, whose repair buffers now stand in the south margin below
lanes 2 and 3 (``wire22057`` at 332, 27 um) and send their wires up the
fourth column's channel beside row 0's packer repeaters; hold repair that
the tree stage finishes.
