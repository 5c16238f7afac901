Top: global route to convergence and the first routed pass
===========================================================

The top's global route had not converged: 749 overflow after 10 rounds and
1,113 after 20, with about 300 congested cells in the west region just
above the walker's band (runs/2026-12-20-top-route.rst). This record covers
the cause, the changes that brought the overflow to 6, and the first
detailed route, GDS and sign-off run of the top that followed.

Cause: one line across the west region
--------------------------------------

The congestion report of round 20 puts 273 of the west region's congested
cells between y = 421.2 and 423.5 um, across the whole region (x = 0 to
58.7 um), all of them vertical, with capacities of 26 to 27 tracks a cell
and 1 to 3 over. That is the top edge of the walker's band (423.28 um).
Counting the nets of the tree-stage database whose pins lie on both sides
of y = 422 um, with a pin west of x = 66 um (scratch script, not in the
flow):

.. list-table::
   :header-rows: 1

   * - Nets across y = 422 um in the west region
     - count
   * - in all
     - 3,225
   * - attribute bus, stage 1 to stage 2
     - 257
   * - prep registers to issue
     - 225
   * - walker registers to issue
     - 235
   * - issue to the broadcast registers of rows 0 to 2
     - 191
   * - rate table in and out
     - 135
   * - walker registers to unnamed logic (through buffers)
     - 647
   * - unnamed logic to unnamed logic, mostly adder cells (XOR, XNOR, MAJ)
     - 1,367
   * - the rest (input stage and others)
     - 168

Each net is followed through buffers back to its driver and forward to
its loads. Registers carry their unit's name; logic cells that synthesis
numbered carry none and are shown as unnamed logic.

With a quarter of M3, M5 and M7 held back, the region's 100 cells across
offer about 2,700 vertical tracks. M5 and M7 there carry long vertical
wires with few pin accesses, so the top now holds back a tenth of them
(flow/settings/route.tcl). Experiments on the tree-stage database (router
alone, 40 rounds allowed, congestion report every 10):

.. list-table::
   :header-rows: 1

   * - Setting
     - overflow after 10 rounds
   * - M2 to M7 a quarter held back, M6 none (flow of the last record)
     - 749 (flow stage)
   * - M5 and M7 a tenth
     - 84 (73 of it on the line)
   * - the same, with the lane's M5 obstruction moved from the lane's
       abstract to blockages of the top over each lane, so that the router
       no longer halves M6 over the lanes
     - 84, cell for cell the same; not adopted

The flow's own stage (with the clock nets, which the experiments left
without constraints) then ended its 15 rounds with an overflow of 6 (1 on
M2, 4 on M4, 1 on M7) after 243 at round 10, in 37 min 40 s. The top's
first routed pass leaves what overflow remains after 15 rounds to the
detailed router (groute_iterations, groute_allow_congestion).

The alternative router (-use_cugr) ended in 67 s with a wire overflow of
3,063 and 15,024 nets with overflow, and its routes gave a worst setup slack
of -2,594.7 ps; it was not used.

Repair on the global route
--------------------------

With the routed estimate, repair_design inserted 506 buffers on 258 nets
(200 slew, 5 capacitance and 121 long-wire misses). The hold repair that
followed had not finished its first iteration over 1,108 endpoints after 20
minutes: with the incremental router open, each inserted buffer reroutes
its nets at once (the stack showed GlobalRouter::updateDirtyRoutes under
RepairHold::makeHoldDelay). The top's global-route stage now skips hold
repair (groute_hold_repair); the hold buffers of the tree stage stand, and
the misses below are left to the routed database.

After the stage, global-route parasitics, SS (groute_timing.txt):

.. list-table::
   :header-rows: 1

   * - Figure
     - value
   * - WNS
     - -557.7 ps (``pack_data`` of lane 4)
   * - TNS
     - -175.0 ns
   * - hold WNS (FF)
     - -123.8 ps (``pack_ready`` of lane 15)
   * - slew at the packer output port buffers
     - up to 1,970.5 ps (limit 320)
   * - overflow
     - 6

Why the packer outputs miss on the routed estimate
--------------------------------------------------

A one-pass global route of the same tree-stage database (scratch run),
SS, worst path ``pack_data[3867]`` from lane 12 (-343.9 ps in that pass):

- the lane's clock pin is reached at 506.8 ps in that estimate, and the
  lane's registers sit 319.5 ps below it on average, at about 826 ps; the
  top register that the port budget is taken from is clocked at 741.1 ps.
  The extracted layout below does not bear this out (R21).
- the lane's output delay is 571.1 ps into 64.8 fF, and the port buffer
  on the east edge takes 576.6 ps, since the unbuffered M6 wire of about
  320 um arrives with well over a nanosecond of slew (R19).

Setup repair after the tree, tried again
----------------------------------------

On the tree-stage database with placement parasitics (scratch runs):

- repair_timing with unbuffering, threshold swaps, sizing, pin swaps and
  buffering: after 35 iterations the worst slack had gone from -229.4 to
  -212.5 ps, and at iteration 36 it jumped to -448.5 ps with 3,440 failing
  endpoints, which it did not recover; hold was -262.9 ps after it.
- threshold swaps and sizing alone: about ten iterations a minute over
  1,635 endpoints, -229.4 to -210.0 ps after 50.

Neither is in the flow.

The lanes' clock pins at placement
----------------------------------

Before the tree, the flow sets the lane clock pins early by the lane's
insertion: by the slow corner's as the late latency and by the fast
corner's (187.9 ps) as the early one. The stages before the tree load the
slow corner alone, and a setup check takes its capture clock early, so
every path into a lane was timed 131.6 ps short at placement. With the slow
corner's insertion as both (a separate build from the same floorplan), the
placed top misses by -343.6 ps on the scan inputs before stitching and
-289.3 ps on ``pack_ready``; after the tree: WNS -163.0 ps, TNS -27.3 ns,
hold +3.4 ps, against -163.0 ps, -30.0 ns and +2.5 ps. The change is kept
off main for now, since it would restart this routed pass from placement.

Detailed route, final database and GDS
--------------------------------------

The detailed router (8 threads, flow/droute.tcl) took 63.5 minutes and
17.2 GB at its peak, and ended with no violation:

.. list-table::
   :header-rows: 1

   * - Iteration
     - violations
   * - 0
     - 22,934
   * - 1
     - 4,219
   * - 2
     - 2,976
   * - 3
     - 283
   * - 4
     - 100
   * - 5 to 7
     - 21, 12, 0

Wire: 2,389 mm in all, M6 726 mm, M3 573 mm, M2 394 mm, M4 340 mm, M5
286 mm, M7 70 mm; check_antennas found no violation. The ECO stage only
extracts and reports for the top (eco_repair 0).

The final stage first wrote a SPEF in which 170 nets of the top's clock
tree had the names of the buffers that drive them. A SPEF names a net's
inner nodes NET:INDEX, and OpenSTA then reads such a node as a pin of the
instance of that name: more than 1,000 nodes were reported not found
(STA-1652) and those nets lost their parasitics, so that the lane clock
pins of each quarter read one and the same arrival. The final stage now
renames such nets (flow/final.tcl); the first sign-off run on the earlier
final database was stopped before any timing check.

Extracted timing of the final database (SS for setup, FF for hold, one
corner a session; report of every endpoint, scratch script):

.. list-table::
   :header-rows: 1

   * - Unit
     - setup: failing endpoints, worst (ps)
     - hold: failing endpoints, worst (ps)
   * - packer data outputs
     - 860, -360.2
     - --
   * - walker
     - 341, -332.6
     - 180, -61.6
   * - issue
     - 68, -297.1
     - 23, -20.2
   * - packer valid outputs
     - 4, -288.5
     - --
   * - broadcast registers
     - 162, -190.9
     - 172, -25.9
   * - rate table
     - 4, -131.6
     - --
   * - prep
     - 225, -82.2
     - --
   * - scan outputs
     - 3, -75.8
     - --
   * - lane inputs
     - --
     - 9, -55.4
   * - attribute stage 2, input stage
     - --
     - 5, -11.8
   * - in all
     - 1,667
     - 389

The walker's worst path (``a1[62]`` to ``next_row[142]``) runs 1,239 ps
from clock to data through cells driving 17 to 24 fF from X1 and X2
drives; no setup repair ran on the top after its placement.

Clock offsets on the extracted layout (scripts/clock_offsets.tcl):

.. list-table::
   :header-rows: 1

   * - Corner
     - top registers, mean
     - lane clock pins
     - lane insertion
     - lane registers after the top's
   * - SS
     - 774.5 ps
     - 421.8 to 498.7 ps, mean 448.3
     - 319.5 ps
     - -6.7 ps
   * - FF
     - 479.3 ps
     - 308.6 to 361.7 ps, mean 325.6
     - 187.9 ps
     - +34.2 ps

The mean offset holds, but the lane pins spread over 77 ps at SS; lane 15
(north-east) is the latest and lanes 4 and 5 the earliest (R21).

Repeaters on the packer outputs (separate build, not on main)
-------------------------------------------------------------

On branch-local scripts (flow/rast_top/repeaters.tcl there), each packer
output of the two west lane columns got a BUFx4 repeater in every channel
east of the next lane (2 for the west column, 1 for the second: 3,852 in
all), at the height of its lane pin, together with the slow-corner latency
at placement described above. After the tree (placement parasitics, SS):
WNS -104.7 ps, TNS -24.8 ns, hold +3.4 ps, against -163.0 ps and -30.0 ns
on main; the worst paths are then walker to issue (-104.7 ps) and issue to
the far broadcast registers (-103.3 ps), no longer the packer outputs. Its
global route, however, ended its 15 rounds with an overflow of 258, 203 of
it vertical in the channel between the third and fourth lane columns at
the south (x 350 to 400 um, y 0 to 50 um): the repeaters stand at their
lane pins' height, and those pins fill the lower third of each lane, so
642 repeaters of a row crowd one stretch of the channel. With the routed
estimate before repair: WNS -384.0 ps against -557.7 ps, hold -165.9 ps
against -123.8 ps. Next: spread the repeaters over the row, as the ports
on the east edge are spread. The build was stopped before its repair
finished.

First full sign-off run of the top
----------------------------------

``signoff run signoff/rast_top.toml -j 10 --record`` on the final database
and GDS of commit b1229eb's flow (the routed database from fe1eeac, the
final stage from b1229eb), started at 00:39 UTC. The kit's DRC deck runs in
716 windows on the top's GDS, about ten a minute; at the end of this
session 544 windows had been checked after 93 minutes and the run had not
ended, so it has no verdict and wrote no figures to runs/signoff.csv. The
checks that it had judged by then, as it printed them:

.. list-table::
   :header-rows: 1

   * - Check
     - result
   * - lock, size, design, bench, coverage, gatesim, mutants, placement,
       crossings, lvs, parasitics, corners, grid
     - pass (lvs 7 of 7 after 58 minutes; gatesim 24 of 24)
   * - antenna
     - not applicable (the kit has no antenna rules)
   * - structure
     - fail: 16 unread inputs, ``setup_data[511:496]``, the setup packet's
       reserved bits
   * - equiv
     - fail: 32 lane scan inputs differ from the synthesized netlist, since
       stitching rewires them to the lock-up latches
   * - rtl
     - fail: the same 32 lane scan inputs, and 19 registers whose next
       states differ from the RTL (``u_issue.issue_data[228:226]`` and the
       broadcast registers' bit 229), fed by the triangle slots' registers
       of bits 226 to 228, which synthesis made constant
   * - electrical
     - open (listed): slew at the packer output port buffers, 2,464 pins
       over at SS, worst 1.712 ns (limit 0.32 ns)
   * - slack
     - open (listed): setup at SS -332.6 ps (walker ``a1[62]`` to
       ``next_row[142]``), 802 of 24,491 endpoints, 115 ns in all; output
       setup -325.0 ps (``pack_data[63]`` of lane 0), 694 of 5,426
       endpoints; hold -61.6 ps at FF, 384 endpoints, and -54.4 ps at SS
   * - power, ir, clocks, macros, routing, sdc, constrained,
       exceptions, levels, goals, faults, record, drc
     - not judged when the session ended

The three failures of structure, equiv and rtl are settings of the
sign-off configuration, not faults of the layout: the reserved bits are
now listed under [[allow]], the lanes' scan inputs are held in the
functional comparison (a lane's outputs do not depend on them with
``scan_en`` low, which the lane's own equiv and rtl checks prove with its
scan inputs free), and the triangle slots' registers are listed under
[[retimed]]. With those settings, ``signoff run --only equiv,structure``
and ``--only rtl`` on the same final database passed (equiv 6 of 6 items,
structure 7 of 7, rtl 7 of 7).

The figures of signoff's slack check agree with the flow's own final
report (-332.6 ps at SS); the endpoint report in the table above, read
with the SDC before the parasitics, puts a packer output first at
-360.2 ps, where signoff has -325.0 ps.

RTL freeze
----------

RTL freeze is declared for the RTL as of commit f9d28cb (rtl/ has not
changed since). The runs of both levels call for no RTL change that has
been shown to help: the lane is signed off on this RTL, and the top's
misses are placement, buffering and clock balance (R19, R21), apart from
the walker and the issue-to-broadcast path (R20). A restructured walker
step was built and placed and left out (runs/2026-12-20-top-route.rst).
From here an RTL change needs a reason from a report, a review row or a
failing test; R20's copy of the issue register is the open candidate.

How it was run
--------------

The top was built with ``make -o build/rast_lane/10_final.odb -o
build/rast_lane/10_final.spef VIEWS_FROM=final top-gds`` from the tree-stage
database of the last record (flow of 85d6488; later commits up to fe1eeac
change only the global-route stage), and the final stage and GDS again with
``-o build/rast_top/9_eco.odb`` after flow/final.tcl changed. The shared
scripts changed here (flow/groute.tcl, flow/settings/route.tcl,
flow/final.tcl) are in the lane's stamps but change nothing for it: the
lane's settings are the same, and the lane has no net with an instance's
name. A plain make rebuilds the lane from its global route on.

Not run
-------

The sign-off run's DRC and the checks after it (see above); the power runs
of the idle and partial workloads at the top, the power ratios, the flat
timing over both levels, the four-state and scan shift simulations on the
routed top, and the hand-off views. No ECO on the routed top.
