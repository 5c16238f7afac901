Top placement with the walker in a band
=======================================

The previous top placement (runs/2026-12-20-top-backend.rst) lost 612 ps
in the walker, whose registers and logic were spread over the whole
677 um height of the 30 um wide west region. These runs keep the walker
together and order the rest of the west region by data flow. All three
were placed on the views of the placed lane (make VIEWS_FROM=place), so
that the lane's outputs carry no insertion delay against the top's ideal
clock.

Floorplan
---------

The walker gets a band across the full width of the west region, from
30 um below the SRAM to 90 um above it (287.5 to 449.5 um), so that the
rate-table read stays beside it. Its registers are found by name and its
logic cells by connectivity: a cell whose output reaches only walker
registers joins the walker (12,431 cells).

First attempt, one west region around the band::

    [INFO GPL-0015] Region area:                 19364.864 um^2
    moved 11145 cells to the walker band's edge
    [ERROR DPL-0017] cannot place instance u_prep.first_v\[3\]$_DFF_P_.

The global placer spreads a group over its region's bounding box, so the
west region's cells were placed inside the walker's band and the
legalizer could not move them out within its reach.

Second attempt, the west region split at the band after a first
placement, each cell to the nearer side: legal, but the input stage and
prep ended up on opposite sides of the band.

Third attempt, the split by unit in the floorplan: input stage and prep,
which feed the walker, south of the band (12,046 cells), the issue unit
and the rest north of it (9,840 cells), each part a region around its
attribute band. Cells that repair adds join the part they land in; cells
that the placer leaves on the wrong side of the band's edge are moved to
it before each legalization (flow/legalize.tcl).

.. list-table::
   :header-rows: 1

   * - Top placed, SS, ideal clock, lane views of the placed lane
     - before (walker spread)
     - band, west split by position
     - band, west split by unit
   * - worst setup slack
     - -612.3 ps
     - -870.2 ps
     - -99.3 ps
   * - TNS
     - -381 ns
     - -299 ns
     - -21 ns
   * - hold
     - +10.2 ps
     - +10.2 ps
     - +10.2 ps
   * - SLVT share
     - 2.2%
     - 4.2%
     - 4.6%

The same floorplan placed again on the views of the lane after its tree
(make VIEWS_FROM=cts), with which the top was then built on: WNS
-105.8 ps, TNS -25 ns, hold +10.2 ps, SLVT 4.7% (runs/place_top.png).
Placement repair starts there at -750 ps, because against the ideal
clock the lanes' outputs are late by their own insertion delay.

The worst path is now the walker's own step (``u_walker.a1[8]`` through
the candidate adders and the pick to ``u_walker.value[18]``, 1,045 ps with
the setup time), that is logic rather than wire. The "before" column was
placed on the lane's views after its tree, the other two on the placed
lane's views.

Walker step
-----------

A restructured walker step (the candidate tests registered one step
ahead, the column adders shared between the next value and the tests,
registered copies of the wide selects) passed the bench cycle-exact and
took the walker's worst path from 763 to 656 ps of logic alone at SS. It
is not on main: with it, ABC maps prep and issue for speed and the top's
synthesis grows from 38,662 to 47,626 cells, over the 42,000 of the size
limit. It was not placed.
