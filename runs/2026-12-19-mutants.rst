Mutants
=======

``signoff run --only mutants`` draws 30 mutants over all modules and 20 more
in control logic, and needs 85% and 70% of them caught.

First cases, top
----------------

::

    FAIL  mutants      1 of 2 items passed, 1088 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

The survivors showed gaps in the cases rather than in the bench's checks: no
first tile started at rows 12 to 15 of a tile, boxes never clipped a
triangle (the box was always the triangle's own bounding box), and edges
never passed within 1/16 pixel of the samples of every lane, so a wrong
constant in the second pass of the edge stage or in a lane's precomputed
offsets went unseen. One survivor (a clock gate's test enable stuck at 1)
changes only power.

Fix
---

The case generator gained sub-pixel triangles in every lane with A and B
from 2^0 to 2^22 of both signs (run ``depth``), and boxes at all 256 pixel
offsets of a tile that clip the triangle on every side, cross its edges, or
hold it only near their far corner (run ``malformed``). The bench now also
holds ``attr_out_data`` to the last data loaded into the second stage and
``scan_out`` low.

Result on the current RTL
-------------------------

From a clean clone by ``make check`` (four jobs a level):

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Survivors
   * - ``rast_lane``
     - PASS in 168 s, one mutant proved equivalent
     - two terms of the lane's busy signal, which feeds only the root clock
       gate's enable (power only)
   * - ``rast_top``
     - PASS in 690 s, one set aside by the tool's rule for RAM pins
     - a clock gate's test enable stuck at 1 (power only); the walker's row
       lane mask for lane row 2 (``2 >= out_y_first[3:2]``) with a bit stuck
       at 0, which adds lane row 2 to later tiles of boxes that start in rows
       12 to 15 of a tile; those lanes see only pixels outside the box and
       give no result, so it shows only as toggling, not at the ports

The second top survivor is a real weakness for the R12 toggle requirement:
the bench cannot see a lane that is woken needlessly. The per-lane toggle
report of the power pass is the check that would catch it; it has not been
run yet.
