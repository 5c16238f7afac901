Top clock tree of its own design
================================

The tree builder's own tree for the top (runs/2026-12-20-top-backend.rst)
clocked the top's registers 556 to 1,350 ps after the clock port and the
lane pins at 677 to 692 ps. The top now builds the trunk itself
(flow/rast_top/clock_tree.tcl), on the views of the lane after its tree
(make VIEWS_FROM=cts), whose registers sit 330.6 ps (SS) and 193.0 ps (FF)
below the lane clock pin on average. The lane views now write that mean
as rast_lane_CORNER.latency.

Structure
---------

- The clock pin sits just above the SRAM at mid-height of the west edge;
  it had drifted to y = 637 um, since the second pin placement left it
  free along the whole edge.
- Two taps beside the pin, fixed: one for the sixteen lane clock pins,
  one for every other sink (clock gates, the few ungated registers, the
  lock-up latches and the SRAM).
- Below the lane tap, an H-tree of BUFx16f buffers in the channels,
  symmetric about the array's centre, and a BUFx12f beside each lane clock
  pin. The tree builder's tree for these sixteen pins had ended in long
  wires with 520 ps of slew at a pin, which made the lanes' hold times
  156 ps and hold at their inputs -207 ps.
- Below the register tap, the tree builder builds every net, the gated
  ones included (39 nets).
- Delay buffers (BUFx4) go in front of the earlier tap until the mean
  offset over both corners is within half a buffer.

.. list-table::
   :header-rows: 1

   * - Lane registers after top registers
     - SS
     - FF
   * - before the delay buffers
     - +233.8 ps
     - +153.8 ps
   * - after 10 delay buffers
     - -12.0 ps
     - +10.5 ps
   * - tree builder's tree on the lane pins (15 buffers)
     - -37.3 ps
     - +37.3 ps

The offset differs between corners where the two sides are built
differently: with the tree builder's wires to the lane pins the lanes'
side scaled like wire and the register side like cells, and no number of
buffers balanced both corners within 37 ps. With the H-tree both sides
are mostly cells.

Timing after the tree
---------------------

Placement parasitics, SS setup and FF hold, flow constraints:

.. list-table::
   :header-rows: 1

   * - 
     - tree builder's tree (previous day)
     - this tree
   * - setup WNS
     - -1,670 ps before repair
     - -2,171 ps before repair, -581 ps after repair_design
   * - hold WNS
     - -276 ps
     - -129 ps before repair, +4.2 ps after 7,702 hold buffers

Setup is not repaired after the tree on the top: one pass of
``repair_timing -setup`` over 1,683 endpoints had not finished after 50
minutes on the previous day's top, nor after ten minutes here. The worst
setup paths are the scan outputs in func mode: each chain ends in a lane,
whose ``scan_out`` pin drives a wire of about 350 um to the top's
``scan_out`` pin on the east edge, buffered into 15 stages of up to 98 ps
(-581 ps at ``scan_out[7]``). A register at the end of each chain beside
the east edge would take these wires out of the functional paths; it is
not built.

Failing endpoints after the tree, by unit (placement parasitics, SS): 1,180
in all, 606 in the walker (its step loop), 261 in prep, 185 ``pack_data``
outputs, 46 lane inputs, 38 in issue (``u_issue.outstanding`` from the
lanes' credits, -292.9 ps), 32 scan outputs (-597.7 ps) and 7 in the input
stage.

Global route
------------

The first global route of the top did not converge. The router started
its overflow rounds at about 3.5 minutes each, disabling the tree's wider
rule one clock net at a time, and was at the eighth of 100 after 30
minutes. The tree was built again without that rule (``-apply_ndr
none``): the rounds then took about 2 minutes each, and the run was
stopped at the third.

Single global routes of the same tree with congestion allowed and no
overflow rounds show where the overflow lies (gcells listed in the
report, which stops at 20,000):

.. list-table::
   :header-rows: 1

   * - Global route of 7_cts.odb
     - gcells listed
     - overflow in them
     - west region (x < 50 um)
     - over lane columns 2 and 3 (x > 240 um)
   * - M2 to M7, adjustment 0.25 (the flow)
     - 20,000
     - 101,691
     - 10,080
     - 9,417
   * - M2 to M7, adjustment 0.05
     - 17,873
     - 77,936
     - 7,905
     - 9,504
   * - M2 to M8, adjustment 0.25
     - 10,087
     - 73,408
     - 10,026
     - 34

The flow's own route reported a total overflow of 310,269 with M6 at 48%
and M7 at 5% of its capacity. Two causes follow:

- Over the lanes only M6 runs east, and it carries the 5,120 packer
  outputs of the lanes west of the east column together with the
  broadcast branches. With M8 as a signal layer the overflow over the
  lanes is gone.
- The west region, 28.6 um wide, holds about 35,000 cells of logic, 800
  input buffers and the 7,702 hold buffers of the tree stage; its
  overflow does not move with the layers or the adjustment.

Not run: detailed routing, GDS and sign-off of the top.
