Top, fifth pass: the walker's tap, gates that drive their registers, useful skew and the copies' strips
=======================================================================================================

The fourth pass (runs/2026-12-21-top-fourth-pass.rst) missed setup after
its tree by 127.8 ps with a total of 11.4 ns, and its first variant's global
route did not converge around the second broadcast copy's strip. This pass
reads the failing paths of the fourth pass's tree stage by class and fixes
each at its cause in the top's clock tree stage and floorplan. All figures
are on the routed lane's views (``make``, build/rast_top), at SS for setup
and FF for hold.

Causes
------

The fourth pass's failing endpoints after its tree, by launching and
capturing unit (``find_timing_paths``, placement parasitics)::

    reset_n_q -> broadcast registers     6  tns   -355.2  worst -127.8
    rst_n -> u_attr_south                1  tns   -101.3  worst -101.3
    u_issue -> clock gate copies        15  tns   -991.8  worst  -92.0
    u_issue -> u_issue                  25  tns   -316.6  worst  -84.8
    u_walker -> u_walker               372  tns  -8946.4  worst  -68.8
    u_walker -> u_rate_table             9  tns   -239.8  worst  -33.4
    u_input -> u_prep                   36  tns   -327.9  worst  -26.7
    u_walker -> u_issue                  3  tns    -39.9  worst  -17.5

* Walker. Its step is about 930 ps of data at SS. The worst steps were
  launched 109 to 125 ps after the clock that captured them, and CRPR gave
  back only 27 to 33 ps, since the walker's registers shared nothing below
  the register tap: each sat below the tree builder's leaves of the whole
  west region with a chain of up to nine delay buffers of its own, and 5%
  of derate fell on about 500 ps of unshared clock path on each side::

      757.4 ^ u_walker.idle$_SDFFE_PN1P_/CLK            (launch, late)
     1648.2 ^ u_walker.next_row[80]$_DFFE_PP_/CLK       (capture, early)
       27.4   clock reconvergence pessimism
      -68.8   slack (VIOLATED)

* Clock gate enables. The tree builder put two buffer levels below each
  gate copy of at most 16 registers, so a copy's clock pin was reached about
  45 ps before its registers, and the enable from the issue unit's queue
  lost that much.
* Reset to the broadcast strips. The reset register sits early in the tree,
  so the 95% target gave it ten delay buffers (255 ps), and its path to
  lane 3's broadcast strip runs through 24 wire buffers (755 ps).

Changes
-------

.. list-table::
   :header-rows: 1

   * - Cause
     - Change
   * - walker
     - The walker's and the rate table's registers and the SRAM hang on a
       tap of their own beside them (``clk_walker_tap``), driven with the
       register tap and delayed with it, with a chain in front of the tap
       until 95% of its registers reach the target. The walker's registers
       then share every buffer above their own tree
       (flow/rast_top/clock_tree.tcl).
   * - attribute stages
     - Each stage gets a tap of its own in the same way
       (``clk_attr_1_tap``, ``clk_attr_2_tap``), fed from the clock port over
       a line of BUFx16f every 100 um up the west region and along its
       margin. This came from the trial on the fourth pass's placement
       below: with the stages' gates as sinks of the register tap, the tree
       builder drove two neighbouring gate copies of stage 1 from leaves
       213 ps apart, one of them from the die's middle over wire buffers,
       and hold repair left -139.8 ps on their scan paths.
   * - clock gate enables
     - A gate whose net has at most 16 registers and no gate among them gets
       no tree below it: it drives its registers itself from their centre,
       sized by their count (ICGx2 to ICGx5).
   * - reset and other early launchers
     - Useful skew as the stage's last step: after the data nets are
       repaired and the constraints read again with the tree built, a chain
       whose registers' paths out miss the 60 ps margin while their paths in
       (and a gate's enable) have room loses buffers from its top, each about
       27 ps at SS.
   * - copy strip congestion (R27, R28)
     - Each copy's strip spans its row's lanes (3.024 x 157.68 um) instead
       of 80 um of them (flow/rast_top/floorplan.tcl).

Results after the tree
----------------------

Built by ``make`` from the floorplan on, on the routed lane's views
(placement 14 min, stitching 2 min, tree stage 78 min on 4 threads).
Placement and stitching keep the fourth pass's settings; only the copy
strips changed there. Figures at SS for setup and FF for hold, placement
parasitics, after the stage's repair. Failing endpoints by launching and
capturing unit are from ``find_timing_paths`` on the stage's database.

.. list-table::
   :header-rows: 1

   * - Figure
     - fourth pass (flow of 4709dfc)
     - fifth pass (this record's flow)
   * - placed WNS, TNS
     - +37.0 ps, 0
     - +27.0 ps, 0
   * - stitched WNS, TNS
     - -88.4 ps, -0.17 ns
     - -44.8 ps, -1.34 ns
   * - after the tree: WNS (ps)
     - -127.8 (reset to lane 3's broadcast strip)
     - -101.4 (the same path)
   * - after the tree: TNS (ns)
     - -11.36
     - -4.51
   * - walker to walker: endpoints, TNS (ns), worst (ps)
     - 372, -8.95, -68.8
     - 256, -4.04, -42.5
   * - clock gate enables: endpoints, worst (ps)
     - 16, -92.0
     - none failing
   * - walker to issue unit
     - 3, -17.5
     - 4, -60.5
   * - reset register to the broadcast strips
     - 6, -127.8
     - 2, -101.4
   * - ``rst_n`` to stage 1
     - -101.3
     - -57.5
   * - input stage to prep
     - 36, -26.7
     - none failing
   * - lane output ``pack_valid[8]``
     - -5.2 (``pack_valid[0]``)
     - -29.5
   * - hold WNS at FF (ps)
     - +0.3
     - -4.8 (ten scan paths inside stage 1)
   * - hold buffers
     - 9,543
     - 5,664
   * - delay buffers: tap, own taps, leaf chains (groups)
     - 7, none, 1,220 (492)
     - 11, walker 6 and stage 2 2, 1,533 (492) after 52 taken off 43 chains by useful skew
   * - clock gates driving their registers directly
     - none
     - 793

The walker's worst step now shares its clock down to the walker's own
tree, and CRPR gives back 76.3 ps instead of 27 to 33::

      763.5 ^ u_walker.value[70]$_DFF_P_/CLK            (launch, late)
     1644.0 ^ u_walker.value[40]$_DFF_P_/CLK            (capture, early)
       76.3   clock reconvergence pessimism
      -42.5   slack (VIOLATED)

What remains there is the data: 943 ps from the launching clock pin to
the capturing register's input at SS, against a placement that met with
27 ps to spare on an ideal clock. The reset register now has no chain of
its own (clocked at 721 ps), and its path to lane 3's strip takes 789 ps
from its output, through 23 buffers that repair placed about 30 um apart. The walker's
paths into the issue unit cross from the walker's tap to the register tap,
and CRPR gives back 38.9 ps of them.

Global route
------------

The stage ran on 4 threads from 22:18. Its overflow rounds took 3 to 9
minutes each, and the congestion report after ten rounds counted more
congested routing cells than the fourth pass's first variant at the same
round, so the stage was stopped in round 11, before repair, with no
database written. The report after round 10, with the congested cells in
the areas where most of them lie::

                         fourth pass, first variant   fifth pass
    congested cells      1,336                         1,677
    sum of overflow      1,633                         2,029
    x 250-300, y 200-350    92                           707
    x 250-300, y 450-550   853                           528
    x 350-400, y 0-50      228                           223

.. image:: groute_congestion_fifth_pass.png
   :width: 400

The picture (``flow/congestion_image.py`` on the report after round 10,
over the placed top; yellow, orange and red for an overflow of 1, 2 and 3
or more) shows the overflow spread along both copies' strips in the third
column's channel, with its peaks where the strips meet the channels
between rows, and at row 0's packer repeaters at the south edge
(runs/groute_congestion_fourth_pass.png is the fourth pass's). Spreading a
copy over its row moved its congestion along the channel and did not
reduce it: the 10.4 um channel holds the copy's 230 inputs and 230
outputs to eight strips beside the third column's own broadcast strip and
its repair buffers. The copies need room outside that channel, or the
broadcast more copies, which is an RTL change (R27, R28 stay open).

Tried and not kept
------------------

* Attribute stage taps fed over a line of BUFx4 every 40 um (11 and 9
  buffers): 95% of the stages' registers came 276 and 166 ps after the
  target, which a chain cannot take back. Stage taps as sinks of the
  register tap's tree: 208 and 155 ps after it. Both tree stages were
  stopped at that report, before repair.

* Copy strips along the channel between the two rows that each copy feeds
  (92.4 um long, 4.32 and 9.72 um tall). The global placer's overflow in
  the strips stayed at 0.86 to 0.92 from the first iteration and it
  diverged (GPL-0305) after about 2,000 iterations, at both heights. The
  full-height strip in the column channel placed (overflow 0.10 after 290
  iterations in the same trial).
* Synthesis buffers removed before placement, with the top's placement
  margin at 80 ps. Repair buffered the walker's ``idle`` net again as a chain
  of 15 BUFx12f (330 ps, against 360 ps for the five BUFx2 of synthesis),
  repair stopped at -9.7 ps with 675 endpoints under the margin (4.5% SLVT),
  and stitching left the walker at -73.1 ps with a total of -13.0 ns
  (the fourth pass: placed +37.0 ps, stitched -88.4 ps on the reset path
  alone with a total of -0.17 ns). Both settings were taken out again.

Trial on the fourth pass's placement
------------------------------------

The tree stage with the walker's tap, the gates driving their registers
and useful skew (before the attribute stages' taps and before the
useful-skew step read the constraints again) was run on the fourth pass's
stitched database, outside the build folder, 59 minutes on 4 threads:

.. list-table::
   :header-rows: 1

   * - After the tree, placement parasitics
     - fourth pass
     - trial
   * - WNS (ps)
     - -127.8 (reset to lane 3's broadcast strip)
     - -85.6 (``rst_n`` to ``u_input.setup_ready``)
   * - TNS (ns)
     - -11.36
     - -0.78
   * - walker: worst (ps)
     - -68.8 on 372 endpoints
     - -28.4
   * - reset to the broadcast strips (ps)
     - -127.8
     - -60.8
   * - hold WNS at FF (ps), hold buffers
     - +0.3, 9,543
     - -139.8 (stage 1 scan paths), 11,110

The trial's worst path ended at a register clocked at 475 ps, 254 ps before
the register that the ports count from, with no chain left: read before
the tree, the constraints counted
the output ports from the ideal clock, so that paths to the outputs seemed
to miss by 420 to 580 ps, and the useful-skew step took 71 buffers off 47
chains on those figures. Of its hold misses after
repair, four were on stage 1's scan paths (-124.0 to -139.8 ps) and the
rest within 5 ps (inputs of stage 1, ``pack_ready``, scan inputs).

Not run
-------

Repair after the global route, detailed routing, ECO, extraction and any
sign-off check of this pass. The flat timing, scan and four-state
simulations stay those of the first routed pass.

Open
----

* Walker: 943 ps of data at SS on its worst step against a placement met by
  27 ps on an ideal clock. A placement margin does not buy it: with the
  placement's setup margin at 80 ps instead of 40 (and synthesis's buffers
  kept), placement on this pass's floorplan ended at +25.7 ps with 552
  endpoints under the margin, the worst at ``u_walker.value[40]``, and 4.2%
  SLVT (trial outside the build folder, 14 min). The step needs a shorter
  structure or more of it in SLVT than repair chooses.
* Reset to the far broadcast strips: 789 ps of wire and 23 repair buffers;
  a repeated line spaced for an upper layer.
* Walker to issue unit across the two taps (-60.5 ps), ``rst_n`` to stage 1
  (-57.5 ps), ``pack_valid[8]`` (-29.5 ps), hold inside stage 1 (-4.8 ps).
* Copy congestion in the third column's channel (R27, R28).
