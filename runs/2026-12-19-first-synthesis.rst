First synthesis of both levels
==============================

The first RTL of both levels was synthesized by the project's flow
(``make lane-synth top-synth``: Yosys with read_slang, ASAP7 LVT at SS,
Kogge-Stone adder map, delay-driven ABC) before any placement.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Cell area (um2)
     - Flops
     - Plan estimate
   * - ``rast_lane``
     - 81,668
     - 9,412
     - 7,839
     - 22,000 cells
   * - ``rast_top`` (lanes as black boxes)
     - 57,843
     - not recorded
     - about 10,400
     - 14,000 cells plus 3,800 broadcast flops

Both levels came out far above the plan. In the lane the output buffer
(11 entries and the output register, 3,840 flops) and its read multiplexer
account for about a third. The 96 sample tests a cycle, the depth corners and
the two passes over the block account for most of the rest. Each flop of the
kit has only an inverting output, so every register bit that feeds another
register directly costs an inverter (about 8,000 cells in the top). The flow's
Kogge-Stone adders make the counts about 1.7 times those of a plain Yosys
mapping (45,807 cells for the same lane).

``SAMPLE_TESTS`` stays at 32. At 16 a tile would take four cycles, which the
locked throughput goal does not allow (design review R9).
The plan now gives the reason as the 16-cycle latency limit and the halved
tile rate instead of the throughput goal (implementation plan, section Sizes).

Fixes that followed
-------------------

The first lane placement missed 1.0 GHz by 196 to 275 ps, and the top was
over the size bar of 1.5 times its planned 28,000 cells. The RTL of both
levels was restructured before any layout was handed on (see the lane and top
records of the same day):

.. list-table::
   :header-rows: 1

   * - Level
     - Cells before
     - Cells after
     - Area before (um2)
     - Area after (um2)
   * - ``rast_lane``
     - 81,668
     - 70,233
     - 9,412
     - 8,312
   * - ``rast_top``
     - 57,843
     - 38,720
     - not recorded
     - not recorded

The lane is still over the sign-off size bar (1.5 x 44,000 = 66,000
synthesized cells), which stands open in signoff/pending. The lane outline
was set from the first synthesis (98.5 x 166.3 um for 9,412 um2 at 58%) and
set again from the restructured RTL before the top was placed on it.
