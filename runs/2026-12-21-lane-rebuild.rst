Lane rebuilt and signed off again
=================================

The machine that held the builds was replaced, so the lane was built again
from its RTL by ``make`` on the flow of this commit, with an empty build
folder. Its earlier sign-off (runs/2026-12-20-lane-reroute.rst) was on a
layout whose stitch, tree and global-route stages had run with earlier
revisions of two shared scripts, whose stamps had been renewed by hand.
This build ran every stage with the scripts as they stand.

Stage times on 15 cores, with top builds running beside it: synthesis
74 s, placement 482 s, tree 442 s, global route 943 s, detailed route
8,372 s (28 iterations, 0 violations, 19.8 GB peak on 8 threads; 57 min on
a quiet machine before), ECO 209 s (no miss, no change), final 172 s.

``make signoff-lane`` (``signoff run signoff/rast_lane.toml -j 4 --record``),
68 minutes::

    SIGNOFF PASS rast_lane: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults, record

The outline goal (``die_area_um2`` at most 14,578 um2) is now applicable
and passes at 14,577 um2.

.. list-table::
   :header-rows: 1

   * - Figure
     - earlier sign-off
     - this build
   * - setup slack, SS
     - +13.6 ps
     - +13.6 ps (13.588)
   * - hold slack, scan_shift at FF
     - +3.8 ps
     - +3.8 ps (3.768)
   * - power at TT, run ``full``
     - 18.630 mW
     - 18.621 mW
   * - synthesized cells
     - 58,525
     - 58,525
   * - checks passed
     - 26
     - 27 (goals added)
