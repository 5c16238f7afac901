Top, third pass
===============

The second routed pass missed setup by 357.0 ps on a walker path that met
at placement. This pass takes that path and the worst issue, prep and
broadcast paths through the stages of the second pass, finds where the
slack went, and puts the fixes into one new pass with the denser supply
grid of R23 and the scan output repeaters of R17.

Where the second pass lost its slack
------------------------------------

scripts/path_gap.tcl reports one path at a stage, SS, with each net's pins'
half-perimeter and, once routed, its length by layer. It was run on the
second pass's placed, post-tree and final databases (placement parasitics,
then the extracted SPEF). Launch and capture are the clock arrivals at the
two registers, CRPR the shared part given back.

.. list-table::
   :header-rows: 1

   * - Path, stage
     - Slack (ps)
     - Data (ps)
     - Launch, capture (ps)
     - CRPR (ps)
     - Nets: half-perimeter, routed (um)
   * - walker ``value[31]`` to ``value[11]``, placed
     - +15.6
     - 931.2
     - ideal
     - --
     - 408.2, --
   * - same, after the tree
     - -60.3
     - 986.7
     - 783.8, 678.2
     - 85.1
     - 410.8, --
   * - same, final
     - -357.0
     - 1,280.7
     - 793.6, 685.1
     - 85.5
     - 466.1, 907.0
   * - walker ``value[31]`` to issue ``changes[1]``, placed
     - +113.1
     - 827.4
     - ideal
     - --
     - 266.4, --
   * - same, after the tree
     - -56.1
     - 891.5
     - 783.8, 610.9
     - 58.6
     - 311.3, --
   * - same, final
     - -338.6
     - 1,182.6
     - 793.6, 629.9
     - 58.0
     - 311.3, 608.5
   * - input ``triangle_n[38]`` to prep ``first_corner_sum[63]``, placed
     - +22.2
     - 919.7
     - ideal
     - --
     - 271.9, --
   * - same, final
     - -82.9
     - 1,001.2
     - 806.4, 701.8
     - 75.5
     - 294.4, 354.5
   * - issue ``issue_data[212]`` to lane 3's broadcast register, placed
     - +194.8
     - 752.4
     - ideal
     - --
     - 723.2, --
   * - same, after the tree
     - +18.9
     - 812.9
     - 789.7, 668.5
     - 0
     - 964.5, --
   * - same, final
     - -237.3
     - 1,064.4
     - 849.9, 725.8
     - 0
     - 1,199.7, 1,339.2

Three causes stand out:

* Detours. The walker's routed nets are twice as long as their pins'
  span. Most of the excess sits on a few nets near the top edge of the
  walker's band (R18): ``net26154`` runs 138.5 um for a 14.7 um span (50.6 um
  on M2 and 71.6 um on M4), ``_03775_`` 101.9 um for 20.6 um and
  ``_01084_`` 102.9 um for 59.8 um. The data path of the walker step grew
  from 986.7 ps after the tree to 1,280.7 ps, and the flow repaired nothing
  after placement, since the top's repair after the tree had been turned
  off.
* Scan wires. Stitching, after placement, hung ``value[129]``'s scan input
  44 um away on ``value[31]``'s output, which then drove 22.2 fF with
  283.7 ps of slew.
* Clock skew. The issue unit's ``changes[1]`` is clocked 164 to 173 ps
  before the walker's registers, of which CRPR gives back only 58 ps, and
  the issue register ``issue_data[212]`` 124 ps after lane 3's broadcast
  register, which shares nothing of its clock path. A leaf of the register
  tap carried 52.7 fF to five clock gates (112 ps).

Changes in this pass
--------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Change
   * - supply drop (R23)
     - Over each lane an instance grid of M6 straps 0.288 um wide every
       5.4 um and M7 straps 2.0 um wide every 10.8 um, which replace the
       top's straps there; M8 and M9 2.0 um wide every 12.5 and 25 um
       everywhere. Feed points stay one a rail every 50 um. Solved with the
       lanes' loads alone on VDD: 1.51% (second pass 7.13%); with M6 straps
       0.576 um wide instead 1.44%, for 348 against 180 M6 tracks blocked
       over a row.
   * - walker band's edge (R18, R24)
     - The attribute stages leave the west region for the south and north
       margins above the west lane column, and the bus runs north over
       that column on M7, with a repeater beside each stage 1 flop and in
       each channel between rows (1,025 repeaters). The west region's
       south and north parts are one box each.
   * - walker step
     - Placement repairs setup to a 40 ps margin (second pass 0).
   * - outputs and slew (R17, R19)
     - The west lanes' 24 scan outputs get repeaters in the channels like
       the packer outputs.
   * - clocks (R21)
     - Leaves of at most 16 sinks over 25 um (20 over 40). Registers of
       the top that a leaf net clocks early against the top's mean get a
       chain of delay buffers of their own.
   * - hold
     - Hold is repaired after the tree to a 15 ps margin at FF (5 ps),
       and the ECO stage puts delay cells in front of every endpoint that
       misses, in one batch, as many as its slack needs and its setup
       slack allows, and routes them in one incremental pass.
   * - setup after routing
     - The ECO stage repairs setup by threshold swaps and sizing on the
       extracted layout before the hold batch.

Results
-------

The pass was built on main at 8e70db4 (lane views from the routed lane). A
second build took the same flow with the broadcast copy stage
(runs/2026-12-21-broadcast-copy.rst) and the flow changes it needs: a strip
3.024 um wide and 80 um tall for each copy beside the third column's
broadcast registers at mid-height of rows 1 and 2 (R27), a clock tap for
each copy from the quarter of the lanes' tree east of it with delay buffers
to its half's lane registers (R26), the copies' flops in the broadcast
register's scan chain beside them, signal wires estimated on M5 before the
global route instead of the platform's average of 32 ohm/um, and a buffer
at each chain's jump from its west band to the lane's broadcast strip.

.. list-table::
   :header-rows: 1

   * - Stage, figure
     - second pass
     - third pass
     - third pass with the broadcast copy
   * - placed WNS (ps)
     - -22.6 (a scan input that stitching replaces; walker +15.6)
     - +11.0
     - +37.0
   * - placed SLVT share
     - 1.0% (final)
     - 2.8%
     - 1.9%
   * - stitched WNS (ps), TNS (ns)
     - --
     - -316.6, -117
     - -88.4, -0.17 (``reset_n_q`` to the far broadcast strips)
   * - after the tree: WNS (ps), TNS (ns)
     - -104.7 (walker to issue, issue to the far broadcast registers),
       -28.3
     - -237.5 (``reset_n_q`` to lane 3's broadcast register, through
       about 25 wire buffers), -20.4
     - -114.7 (``u_issue.queue_read[0]`` to a clock gate's enable in the
       issue unit), -6.56
   * - after the tree: hold (ps)
     - +3.4
     - +11.2 (10,729 hold buffers)
     - -45.3 (repair stopped after 105 buffers, RSZ-0064: scan inputs and
       the copy's chain)
   * - leaf delay buffers (register groups)
     - --
     - 212
     - 277 (125)
   * - global route: overflow
     - 36 after 15 rounds
     - 445 (channel west of lane column 3 at y 30 to 47 um, row 2's top
       edge at y 510 um; packer outputs)
     - not known (the run was lost with the machine at round 13 of 15)
   * - global route: WNS before repair, hold (ps)
     - -384.0, -165.9
     - -530.0, -219.4
     - not known

The stitched third pass lost 317 ps to a scan wire: the jump from a west
band's last flop to the lane's broadcast strip was hung on
``u_input.triangle_n[31]`` (93 fF). The buffer at that jump in the second
build removed it. The tree's setup repair by threshold swaps and sizing did
not pass its first iteration over 996 endpoints in 30 minutes and was
turned off (8e70db4); the third pass's global-route repair ran over 30
minutes without a line of output and was stopped.

Verdict: the third pass is worse than the copy build at every stage that
both reached, and was not routed. The broadcast copy stage is merged into
main, and the next pass starts from the copy build's flow. Still open from
these runs: the clock gates' enables in the issue unit are captured by a
clock that arrives at the gate a leaf earlier than at its registers;
``reset_n_q`` reaches the far broadcast strips through a long buffered
wire; the attribute bus's repeater beside a stage 1 flop is fixed while the
flop moves (one input at 713 ps of slew); the channel west of lane column
3 overflows.
