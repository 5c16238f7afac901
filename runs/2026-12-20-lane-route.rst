Lane to GDS
===========

The lane went from its placement (Han-Carlson netlist, runs/2026-12-20-lane-adders.rst)
through scan stitching, the clock tree, global and detailed routing, fill
and GDS in the flow's own stages (flow/stitch.tcl to flow/final.tcl, make
lane-gds). Timing is at SS for setup and FF for hold, with 5% derates and
the locked uncertainty.

Scan chains and hold buffers
----------------------------

The first stitch ordered each chain's flops by place alone. Neighbouring
flops then sat on different clock-gate branches, and after the tree the
shift paths missed hold by up to 71 ps at 4,764 endpoints. Hold repair added
6,719 buffers, 4,305 of them driving an SI pin directly (+6% area). Each
chain now visits the flops of one gate together (groups in the order of
their centres, a serpentine inside each), so a chain crosses between
branches only a few times:

.. list-table::
   :header-rows: 1

   * - After the tree
     - chains by place
     - chains by clock gate
   * - hold endpoints before repair
     - 4,764
     - 753
   * - hold buffers
     - 6,719
     - 1,309
   * - cell area after repair
     - 8,721 um2 (62%)
     - 8,328 um2 (59%)

Each chain has 3,735 or 3,734 flops.

Clock tree
----------

The root gate and 26 stage gates sit above 7,469 flops. Insertion at SS is
about 420 ps, and the lane's clock pins lie within about 70 ps of each
other with placement parasitics. After the tree and repair: WNS -0.4 ps,
hold +10.0 ps (the margin asked for).

Global routing
--------------

The repair after global routing was first routed again incrementally, and
the router then stopped::

    [ERROR GRT-0116] Global routing finished with congestion.

although the full route before the repair had no overflow. The stage now
routes again from the start after the repair, which takes under a minute
here. Final: no overflow on M2 to M5 (M2 46%, M3 62%, M4 15%, M5 25% of
the derated tracks), WNS -10.4 ps, TNS -43 ps, hold +6.5 ps.

Detailed routing
----------------

Detailed routing took 85 minutes on 8 threads (peak 19.7 GB): 13,668
violations after the first pass, 1,827, 1,174, 51, 5, then none. 332 mm of
wire and 634,046 vias, M3 carrying half the wire. check_antennas finds
nothing (the technology LEF has no antenna rules).

ECO
---

Extracted (OpenRCX with the platform's rules), the routed lane misses setup
by 22.5 ps at 55 endpoints and hold by 17.0 ps. The ECO stage was meant to
mend them on the routed database by threshold swaps and hold buffers, but
this OpenROAD's resizer stops there: a crash in
``grt::GlobalRouter::addDirtyNet`` called from ``dbInst::swapMaster``, and
after rebuilding the global routes ``RSZ-0074 Failed to build tree from
global routes``, with or without buffering moves. The stage now records the
misses and passes the database on unchanged (``eco_repair 0``); both misses
stand in signoff/pending.
