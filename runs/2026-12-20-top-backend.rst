Top back end, first pass
========================

The top was built on the lane's views after its clock tree (make
VIEWS_FROM=cts top-groute), so that it could start while the lane was
still being routed. Those views put the lane's clock pin 278 to 388 ps
ahead of its registers at SS (163 to 225 ps at FF), within a few ps of the
routed lane's own views.

Placement
---------

With the reset registered in each lane's broadcast strip, the engine strap
registered and the walker's pick flattened, the far-lane reset, strap and
issue paths that had failed before are gone. The walker is worse:

.. list-table::
   :header-rows: 1

   * - SS, ideal clock at the top
     - before (runs/2026-12-19-top-placement.rst)
     - now
   * - worst setup slack
     - -378.2 ps
     - -612.3 ps
   * - TNS
     - -179 ns
     - -381 ns
   * - hold
     - +10.2 ps
     - +10.2 ps
   * - SLVT share
     - 4.6%
     - 2.2%

The worst path now starts at the walker's new ``idle`` register, which
drives the wide start selects of ``value`` and ``out_value``, and runs
through 30 buffers in a row (BUFx12f and BUFx16f, 20 to 85 ps each) to
``u_walker.out_value[40]``::

    u_walker.idle$_SDFFE_PN1P_/QN   57.4
    ... 30 buffers ...
    _54337_/Y (AO21x2_ASAP7_75t_SL) 1508.0
    u_walker.out_value[40]/D        1547.5   slack -612.3

The walker's registers and logic are spread along the 30 um wide west region,
which is 677 um tall, so any wide select in the walker becomes a long
buffered wire. The ideal clock at the top also makes the lane's outputs look
late by the lane's insertion delay, which the tree takes back.

Scan stitching
--------------

32 chains of 4,055 to 4,057 flops: 321 or 322 of the top's (a band of the
west region, then half of one lane's broadcast register), a lock-up latch,
then the lane's chain. scripts/check_scan.py traced all 32 chains of this
stitched top (4,055 to 4,057 flops with the lane's chain), and shifted a
random pattern through every chain in Icarus on a stitch of the previous
day's placement with the lanes after their tree (4,054 to 4,057 flops,
48 minutes). The shift was not simulated on this run's own stitch.

Clock tree
----------

The tree builder balanced towards the lanes' insertion delay with 250 delay
buffers, but not evenly. Before repair::

    worst slack max -1669.6
    worst slack min -275.8

A separate run of the same tree, stopped before repair
(placement parasitics, SS), shows why: the top's own registers are clocked
556 to 1,350 ps after the clock port, so 793 ps apart, while the lane clock
pins sit at 677 to 692 ps. The early end is the broadcast registers beside
the lanes; the late end is the issue unit's queue, whose gated branches
hang below long chains of delay buffers (BUFx12f, 10 ps each) and a
buffered wire from the root. Hold then fails between the top's own
registers (-269 ps at FF, for example between two registers of lane 0's
broadcast stage) as well as into the lanes.

Setup repair on this tree ran for over 50 minutes without finishing its
first pass, and the run was stopped. Buffering these hold misses would be
wrong: the top needs a tree of its own design, a balanced trunk to the
sixteen lane pins and to a few taps in the west region, with the register
branches below the taps brought to the lanes' insertion delay, before any
repair.

Not run: routing, GDS and sign-off of the top.
