Top, eighth pass: packer wires at their port's height, the reset input below the SRAM, and M2 cut in the channels
=================================================================================================================

The seventh pass (runs/2026-12-22-top-seventh-pass.rst) ended at its
global route with an overflow of 348 and an estimate of -157.6 ps after
SLVT swaps. A third of the packer outputs' horizontal wire had moved onto
M2 and M4 in the channels between lane rows. This pass changes where the
packer repeaters stand, where the reset input enters and what the router
may use in the channels, and tries sizing at the global route. All figures are
on the routed lane's views at SS for setup and FF for hold, unless a line
says otherwise.

The machine had been replaced and the build folder was empty, so the lane
was built again first.

Lane, built again
-----------------

``make lane`` rebuilt the lane from its RTL with the flow of commit
ad487e5, whose lane files are those of the lane's earlier builds. Stage
times on this machine: synthesis 36 s, placement 206 s, tree 146 s,
global route 225 s, detailed route 2,169 s, ECO 56 s, final 45 s.
``make signoff-lane`` (``signoff run signoff/rast_lane.toml -j 4
--record``) took 23 minutes::

    SIGNOFF PASS rast_lane: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults, record

Its figures are those of runs/2026-12-21-lane-rebuild.rst: setup
+13.6 ps (0.013588 ns), hold +3.8 ps (0.003768 ns), 18.621 mW at TT on
run ``full``, outline 14,577 um2, 58,525 synthesized cells. The record
line in runs/signoff.csv did not change.

Causes
------

* Packer outputs (seventh pass, rebuilt route): each output left its lane
  in the lower third of the row, and its repeaters stood on the straight
  line from the lane pin to its port, the first one lane further east. The
  wires climbed over the lanes, where only M6 runs horizontally, and the
  overflow rounds moved a third of their horizontal wire onto M2 and M4 in
  the channels between rows.
* Reset input: the pin placer put ``rst_n`` at the north end of the west
  edge (this pass's first placement, y = 692.2 um). Its path to attribute
  stage 1 in the south margin ran 664 um south through ten wire buffers
  (seventh pass: -64.2 ps at the global route).
* The walker's worst path after the seventh pass's swaps started at an LVT
  ``INVx1`` of 112 ps. Sizing reaches it; the swaps do not. A sizing trial
  on that route took setup from -157.6 to -102.6 ps in 30 minutes.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Cause
     - Change
   * - packer wires climbing over the lanes
     - Each packer and scan output gets a repeater in every channel east of
       its lane before the east column, the first in the channel beside the
       lane, all at the height of the output's port
       (flow/rast_top/repeaters.tcl). The wire climbs to its port's height
       in the channel beside its lane, where M3 and M5 run upright, and
       then runs straight east on M6. Repeaters: 7,704 on packer outputs
       (3,840 before), 48 on scan outputs.
   * - reset input at the north end of the west edge
     - ``rst_n`` just below the SRAM at mid-height of the west edge
       (flow/rast_top/pins.tcl).
   * - walker's slow first gates
     - Tried and taken out again (section on sizing below): after the
       swaps, ``repair_timing -setup`` with sizing, threshold and pin swaps
       only, ``-match_cell_footprint``, a 10 ps margin, 3 passes.
   * - packer wires on M2 in the channels and margins (trials below)
     - M2 capacity cut by 80% in the channels between lane rows and in the
       south and north margins, east of the west region
       (flow/rast_top/groute.tcl).

Trials on the stitched top
--------------------------

The first placement of this pass was built on the lane's views after its
tree (``VIEWS_FROM=cts``), while the lane was routed. Scratch scripts
routed its stitched database (no tree cells, ideal clocks) with the flow's
layers and adjustments and the stage's router options, and summed the
guides of the repeater nets by layer.

.. list-table::
   :header-rows: 1

   * - Route
     - Overflow
     - Packer class
     - Packer wire on M2 (in the row channels)
     - Worst
   * - 2 rounds
     - 42,596 (M6 35,888)
     - --
     - --
     - -110.5 ps
   * - 10 rounds
     - 65
     - 202 endpoints, -6.68 ns, -126.1 ps
     - 49,007 um (27,166)
     - -163.8 ps (walker)
   * - 10 rounds, M2 and M4 cut by 80% in the row channels
     - 1,384 (M6 1,176)
     - 145 endpoints, -4.75 ns, -153.4 ps
     - 23,931 um (1,207)
     - -227.2 ps (walker)
   * - 10 rounds, M2 cut by 80% in the row channels and margins
     - 427 (273 of it on M6 over the lanes)
     - 116 endpoints, -2.64 ns, -90.1 ps
     - 13,538 um (1,467)
     - -192.7 ps (walker)

The worst packer path of the third route, lane 12's ``pack_data[127]``,
had two repeater stages of 207.5 and 226.4 ps (BUFx4, 31.8 and 33.2 fF).
Their guides left row 3 on M3 in the channel, ran 96 um on M2 through the
north margin and came back down in the next channel: with M2 and M4 cut in
the channels, the router took the margin instead. M2 has four times M6's
resistance (0.0462 against 0.0119 kOhm/um in the platform's RC).

The walker's class changes between these routes by up to 64 ps with no
change in the west region, where none of the cuts apply; the seventh pass
saw the same spread between two routes of one database.

Why M6 over the lanes fills
---------------------------

Over a lane the router's horizontal capacity per routing cell (0.57 um)
is 4, and 0 where a supply strap lies, although M6 has 8.9 tracks in that
height and the lane's abstract blocks only M1 to M5. Scratch routes with
no overflow rounds on the stitched database gave M6 resources of:

.. list-table::
   :header-rows: 1

   * - Database
     - M6 resources
   * - as built
     - 5,286,017
   * - without the M6 straps
     - 5,825,388
   * - without any supply wires
     - 6,017,283
   * - without the sixteen lanes
     - 8,570,413

The straps cost 10%; the lanes themselves cost 45% of M6 over their area.
The router therefore sees M6 over a lane as about half full before any
signal uses it, and a row's 975 packer wires over its east lane (of 2,115
free M6 tracks, flow/rast_top/grid.tcl's report) overflow it. The
detailed router uses every track. This is why the channel cut keeps its
overflow on M6 over the lanes.

Results
-------

``make`` in a second work tree whose build folder reaches the routed lane
as ``build/rast_lane``, on the routed lane's views, 4 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - TNS (ns)
     - Hold (ps)
     - Note
   * - placement
     - +20.4
     - 0
     - --
     - 246 s
   * - stitched
     - -13.6
     - -0.62
     - --
     - 46 s
   * - after the tree
     - -9.4
     - -0.14
     - +5.6
     - 9,149 hold buffers, RSZ-0064; 1,266 s (seventh pass -74.7 ps,
       -0.15 ns, hold -4.0 ps)

Global route
------------

Ten rounds with the stage's router options took 22 minutes on 4 threads.
The same route without the M2 cut ran beside it as a scratch copy of the
stage, from the same tree database.

.. list-table::
   :header-rows: 1

   * - Figure, before the swaps
     - without the cut
     - with the cut (the stage)
   * - overflow
     - 94
     - 373
   * - setup, TNS
     - -268.5 ps, -120.59 ns
     - -253.5 ps, -86.40 ns
   * - hold at FF
     - -62.9 ps
     - -94.6 ps
   * - packer outputs
     - 1,074 endpoints, -46.75 ns, -180.1 ps
     - 644 endpoints, -18.51 ns, -128.8 ps
   * - walker to walker
     - 312 endpoints, -71.37 ns, -268.5 ps
     - 301 endpoints, -66.10 ns, -253.5 ps
   * - walker to issue
     - 6 endpoints, -204.7 ps
     - 6 endpoints, -192.7 ps
   * - ``pack_valid``
     - 6 endpoints, -133.1 ps
     - 4 endpoints, -107.0 ps
   * - scan outputs
     - 10 endpoints, -107.2 ps
     - 4 endpoints, -66.8 ps

The reset input's class (seventh pass -64.2 ps) no longer fails. The
stage's SLVT swaps took the worst slack from -253.5 to -172.5 ps and TNS
to -45.61 ns in three passes (4,260, 21 and 9 cells, 10.5% SLVT).

The stage as committed (commit 0e59c39, 1,526 s) reproduced these figures
exactly. Its classes after the swaps (groute_classes.txt)::

    class                          endpoints  TNS (ns)  worst (ps)
    u_walker -> u_walker                 291    -41.85    -172.5
    g_lane -> pack_data                  120     -2.80     -84.0
    u_walker -> u_issue                    6     -0.56    -112.0
    g_lane -> pack_valid                   4     -0.35    -107.0
    pack_ready -> g_lane                   2     -0.03     -19.6
    g_lane -> scan_out                     2     -0.02     -12.0
    g_lane -> u_issue                      1     -0.00      -4.6

Of the overflow of 373, 227 lies on horizontal routing over the lanes,
137 in the channels between rows and the margins (most of it over the
fourth column, between rows 1 and 2), and 9 on vertical routing
(runs/groute_congestion_eighth_pass.png). 548 pins exceed the 320 ps slew
limit on the route's parasitics, worst 614.0 ps at a broadcast copy's
scan input; the stage has no repair_design. The antenna check finds no
violation.

The sizing that followed in the same session stopped at once with
EST-0104 (inconsistent parasitics state), in both copies, so the stage
wrote no database. The sizing trial of the seventh pass had run on a
database read afresh. The stage now writes the routed and swapped
database (8_groute_route.odb) and sizes in a session of its own
(flow/rast_top/groute_size.tcl); the stage was run again.

Sizing on the route
-------------------

The stage first sized in the route's own session after the swaps (commit
38ea311): the resizer stopped at once with EST-0104 (inconsistent
parasitics state), in the stage and in a scratch copy without the M2 cut,
so neither wrote a database. The seventh pass's sizing trial had run on a
database read afresh.

In a session of its own on the routed and swapped database (commit
b8ae284), the sizing took setup from -172.5 to -96.8 ps and TNS from
-45.61 to -18.50 ns, resizing 1,008 cells (635 up, 373 to another
threshold) and swapping pins on 118. Four classes were left: the walker
(268 endpoints, -17.22 ns, -96.8 ps), the packer outputs (47, -1.02 ns,
-63.0 ps), ``pack_valid`` (4, -63.6 ps) and ``pack_ready`` (1, -7.7 ps).
The stage's placement check then failed (DPL-0033):
``-match_cell_footprint`` did not hold the sizes (the resizer counted
0 footprint matches among its 635 upsizes), and the grown cells overlapped
their neighbours in 269 places.

With the incremental router open during the sizing, the resized cells
legalized (largest move 3.3 um) and the router closed to route the moved
cells' nets again (commit 2f8deca, a scratch run on the same database),
the router stopped with GRT-0183 (heap underflow during 3D maze routing)
on a two-pin net of the west region, ``_11889_``, without a non-default
rule.

The stage therefore routes and swaps only, as in the seventh pass, with
the M2 cut (commit 0e59c39). Sizing on the route waits for a method that
keeps the route valid: the ECO stage on the routed database sizes with the
incremental router open, as it does on the lane.

Two more scratch trials on the stage's database (commit d20245f), in
sessions of their own:

.. list-table::
   :header-rows: 1

   * - Trial
     - Setup, TNS
     - Walker class
     - Note
   * - sizing (``sizeup,vt_swap,swap``), legalized, then ten new rounds of
       the global route from scratch
     - -96.8 ps, -18.50 ns after the sizing; -199.7 ps, -51.66 ns after
       the new route
     - 295 endpoints, -47.29 ns, -199.7 ps
     - overflow 487, hold -45.3 ps; legalization moved cells up to 3.6 um
   * - ``vt_swap,swap`` only, no new route
     - -107.0 ps (``pack_valid[0]``), -16.14 ns
     - 279 endpoints, -12.92 ns, -72.2 ps
     - 360 cells resized (287 to another threshold, 71 up), pins swapped
       on 129; the placement was not checked

A new route from scratch undoes what the sizing gained: the walker's
estimate moves by as much between two routes as the sizing moves it on
one. Sizing on the route has to keep that route.

The walker's worst path after the swaps (``u_walker.a3[44]`` to
``u_walker.next_row[68]``, -172.5 ps) has 24 cells, all SLVT, and
1,079.7 ps of data: the register's output drives 7 loads over 64 um of M4
(158.0 ps), and an ``INVx1`` behind it drives 35 um on M4 to M6 (204.6 ps),
which sizing grows. Its launch clock arrives at 727.1 ps and its capture
clock at 615.4 ps (early, with the 5% derate), and the reconvergence
credit gives back 67.4 ps. The walker's registers are clocked within
697 to 737 ps of each other (late arrivals at SS); the miss is in the
data, whose short nets the router puts on M2 and M3.

Verdict
-------

The repeaters at their ports' height and the M2 cut halve the packer
outputs' loss at the global route (against the same route without the
cut: 1,074 to 644 endpoints before the swaps, -46.75 to -18.51 ns), and
after the swaps the class stands at -84.0 ps; the reset input passes, and
hold passes after the tree. The top is still far from the 30 ps at which
detailed routing starts: the walker's step misses by 172.5 ps on about 300
endpoints, with every cell of its worst path SLVT, and the router's
estimate of it is 160 to 250 ps worse than the tree stage's. The overflow
of 373 is mostly on M6 over the lanes, which the router counts at about
half its tracks. Detailed routing was not started.

Next, in this order:

* Sizing on the route that keeps it valid: threshold and pin swaps in a
  session of its own (-107.0 ps, walker -72.2 ps in the trial) with the
  few upsizes legalized and their nets routed again incrementally (GRT-0183
  stopped that once, on a net of the west region), or sizing left to the
  ECO stage after detailed routing. A new route from scratch after sizing
  loses the gain.
* The walker's step: its paths are all SLVT and its nets short, so the
  gap is the router's layers (M2 and M3) against the placement estimate
  (M5); a placement estimate on the router's layers, so that placement and
  the tree repair against it, and upsizing of the walker's registers'
  first loads.
* The packer outputs: repeaters that sizing may grow, and a look at why
  the router halves M6 over the lanes.
* Hold at the global route (-94.6 ps) and the 548 slew violations, in the
  ECO stage.
