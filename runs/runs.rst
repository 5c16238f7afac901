Runs
====

Every run that decided something, newest last. Slack is at SS with 5%
derates and 30 ps setup uncertainty, ideal clocks, estimated placement
parasitics; hold is at SS too until the clock tree exists. Overflow and DRC
figures come with routing, which has not been run yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - first RTL, flow synthesis
     - lane
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 9,412 cells, 81,668 cells
     - 2026-12-19-first-synthesis
   * - first RTL, placement
     - lane
     - placement
     - -274.5
     - -86,242
     - 30.5
     - --
     - --
     - 10,742
     - 2026-12-19-lane-timing
   * - first RTL, placement, final lane constraints
     - lane
     - placement
     - -196.3
     - -50,290
     - 30.5
     - --
     - --
     - 10,742
     - 2026-12-19-lane-timing
   * - restructured lane RTL
     - lane
     - placement
     - +48.2
     - 0
     - 29.9
     - --
     - --
     - 8,917
     - 2026-12-19-lane-timing
   * - restructured lane RTL, outline set again (92.4 x 157.7 um)
     - lane
     - placement
     - +43.1
     - 0
     - 17.7
     - --
     - --
     - 8,934 (63% of the core)
     - 2026-12-19-lane-timing
   * - first top RTL, flow synthesis
     - top
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 57,843 cells
     - 2026-12-19-first-synthesis
   * - restructured top RTL
     - top
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 6,639 cells' area, 38,720 cells
     - 2026-12-19-first-synthesis
   * - restructured top RTL
     - top
     - placement
     - -378.2
     - -179,265
     - 10.2
     - --
     - --
     - 244,326 (die 451.9 x 677.7 um)
     - 2026-12-19-top-placement

Function runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Record
   * - bench, first RTL, both levels
     - 15 of 15 items pass; worst latency 15 cycles; sustained 8,761
       cycles for 4,354 tiles (ratio 1.006)
     - --
   * - mutants, top, first cases
     - 24 of 30 caught (80%, bar 85%); control 20 of 20
     - 2026-12-19-mutants
   * - mutants, both levels, widened cases (trial copy)
     - top 28 of 30, control 20 of 20; lane 30 of 30, control 18 of 20
     - 2026-12-19-mutants
