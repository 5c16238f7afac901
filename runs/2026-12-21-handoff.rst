Hand-off views from the second routed pass
==========================================

``make handoff`` was run with its new recipe on a copy of the final
databases of the top's second routed pass and of the signed-off lane, with
make told to leave the databases as they were (``-o`` on each
prerequisite). It took 10 min 23 s. The top's six openroad sessions each
read the 912 MB database once.

.. list-table::
   :header-rows: 1

   * - Session
     - Wall time
     - Peak memory
   * - LEF
     - 0.6 min
     - not measured
   * - Liberty at SS, TT, FF
     - 2.2, 2.1, 2.1 min
     - 3.7 GB at SS
   * - SDC of ``func``, ``scan_shift``
     - 1.5, 1.6 min
     - 3.6 GB for ``func``

Peak memory was measured in a separate session of the same script on the
same database.

The manifest lists 15 views from 12 sources. Estimates are the top's GDS
(the SRAM cell is empty), its SPEF (the lanes and the SRAM are abstracts)
and its three Liberty views (the SRAM's typical-only model, the lanes'
timing models). The top's Liberty views give the clock tree path of
``clk`` as 873.6 ps at SS, 687.6 ps at TT and 586.8 ps at FF.

Checks of the views
-------------------

The hand-off netlist, SPEF and ``func`` SDC with the lane's SS Liberty and
the kit's SS libraries, read in plain sta without any of the project's
Tcl (55 s, 1.8 GB):

.. code-block:: text

   worst slack max -357.0
   tns max -126833.8
   worst slack min -67.6
   u_walker.value[11]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1717.4 2074.3 -357.0 (VIOLATED)

These are the flow's own figures for the final database (run record *Top,
second routed pass*). The SDC's port delays refer to
``g_lane[2].u_bcast/data_n[19]$_DFF_P_/CLK``, the register nearest the
mean clock arrival at SS.

The lane's SPEF written by the flow and the one that sign-off extracted
from the same database differ only in their header date, so one SPEF
serves every corner: the kit's extraction rules hold a single RC model.

The final DEF's supply pins, read for the manifest's notes, show nine
``VDD`` and ten ``VSS`` straps on M9, at x = 35.54 + 50 i um and
x = 10.54 + 50 i um. The feed points in the top's sign-off configuration
give ``VSS`` only the nine from 10.54 to 410.54 um. They were generated
from the grid before the die grew to 482.112 um, and the first pass's
static drop was solved with the strap at 460.54 um fed only through the
mesh.

The manifest writer failed on a copy of the hand-off folder without
``rast_top_ff.lib`` and on one with a stray file, as it should.

Not run
-------

The top's Liberty views were not compared with flat timing over both
levels, and the views come from a top that is not signed off.
