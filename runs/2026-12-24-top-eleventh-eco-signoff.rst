Top, eleventh run: the ECO again, and sign-off of its final database
=====================================================================

The eleventh run (runs/2026-12-24-top-eleventh-run.rst) reached its final
database with the flow of commit 4c47811, but its ECO stage left setup at
-311.0 ps and two M2 spacing violations. This record traces both on that
database, gives the ECO stage done again on the same routed database
(9_route.odb of the eleventh run, not rebuilt) with the flow of commit
fab8941, and judges the result by a full sign-off run at both levels and
by the project's checks.

Causes on the eleventh run's first ECO
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Miss
     - What the database shows
     - Mend (commits a2edfb6 and fab8941, flow/rast_top/eco.tcl)
   * - setup -311.0 ps at the final stage, against -177.5 ps on the
       packer outputs at the ECO's start
     - The worst path is lane 4's pack_data[276] to port pack_data[1556].
       The repeaters on it had been resized and moved (BUFx12f_L to
       BUFx16f_SL, 267.300 to 268.812 um), so their nets lost their wires
       and the incremental route laid them again: the hop from the first
       to the second repeater went from 3.8 to 7.7 kOhm in the flow's
       SPEF, with 435 ps of slew at the next repeater. The ECO kept only
       nets whose pins span more than 120 um, and the packer's hops span
       100 to 111 um. The class went from -177.5 ps on 876 endpoints to
       -364.0 ps by the flow's extraction.
     - Every net with a channel repeater (rpt_*) on it is kept as routed,
       whatever its span, with the cells on it; the kept cells whose
       output slack is under the 20 ps setup margin take the SL cell of
       the same size, which keeps footprint, pins and wires. A first try
       with a bound of 80 um kept 12,749 nets and 22,550 cells, the
       walker's among them, and was stopped before its repair ended.
   * - 2 M2 spacing violations, lanes 8 and 9
     - Both lie on the M2 track of a VIA23 whose M3 wire runs on the last
       M3 track west of the lane (x = 70.821 um at lane 8 on the tenth
       run's database): the via's M2 pad ends 7 to 13 nm from the lane's
       full-area M2 obstruction. Routing the same nets again on the same
       guides put them back on that track three times.
     - Obstructions of 0.09 um on M2 and M3 outside each lane's west and
       east edges for the ECO's detailed route, destroyed after it; no
       cell lies within 0.2 um of a lane's side edge, so no pin is under
       them. One reroute round instead of three.

The ECO again
-------------

``make top-gds`` redid the ECO, final and GDS stages from the eleventh
run's routed database (ECO 5,480 s, against 13,659 s for the first ECO
with its three reroute rounds):

- 13,066 nets and 14,814 cells kept as routed; 369 scan flops sized to x4;
  3,593 kept cells swapped to SL; the resizer resized 580 cells (274 up,
  306 threshold swaps) and swapped pins on 120.
- 1,319 hold delay cells in three passes; 389 insertions refused on kept
  nets (RSZ-3017), mostly the data inputs of the broadcast copies.
- 6,487 nets routed again; the detailed route ended with 0 violations, so
  no reroute round ran.
- Classes at the ECO's end by the flow's extraction (reports/
  eco_classes_after.txt): pack_valid -273.2 ps (10), pack_data -173.0 ps
  (618), u_attr_north out_valid from rst_n -86.3 ps, lane credits -70.6
  ps (2), scan_out -68.5 ps (8), walker -53.8 ps (202), one lock-up to
  lane scan input -41.7 ps, pack_ready -29.7 ps (2).
- Final stage, flow's extraction at SS: setup -220.7 ps at pack_valid[0],
  TNS -10.2 ns, hold -37.1 ps. GDS written.

The routed picture is runs/route_top_eleventh_final.png.

Sign-off
--------

``signoff run signoff/rast_top.toml -j 8 --record`` on the final database
and GDS above, with the configuration and pending rows of commit fab8941,
took 6,448 s on 8 jobs. A first attempt, started beside the lane's
sign-off run and the routed picture, was stopped by the kernel's
out-of-memory killer ten minutes in (the sign-off process held 20 GB); it
was started again alone. ``signoff run signoff/rast_lane.toml -j 4
--record`` on the lane's final database (unchanged since
runs/2026-12-23-depth-range-lane.rst) gave SIGNOFF PASS with 27 checks at
commit fab8941, as it had at a2edfb6.

The top's verdict is SIGNOFF FAIL:

- 23 checks passed
- routing, ir and drc failed only on their pending rows ("nothing fails
  under the pending row: remove the row"), every design item passing;
  the rows are removed from signoff/pending
- slack, clocks and electrical are open (their rows in signoff/pending,
  rewritten with this run's figures)
- frozen, antenna, rebuilt, faults and record are not applicable

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - lock, size, structure, design, bench, equiv, coverage, gatesim,
       mutants, levels, goals, rtl, placement, grid, macros, crossings,
       parasitics, corners, lvs, power, exceptions, constrained, sdc
     - pass
     - 37,491 logic cells (limit 42,000), 39,172 synthesized; latency 16
       cycles, 8,766 cycles for 4,354 tiles (ratio 1.0067); 357.5 mW at TT
       on run ``full`` with each lane at the 18.7 mW of its own run;
       63,286 timed endpoints, 2 exceptions
   * - routing
     - pass on the design (0 violations, 0 of 85,902 nets open, no short;
       2,868,893 um of wire, 1,067,034 vias)
     - the tenth run had 1 violation, the eleventh run's first ECO 2
   * - ir
     - pass on the design
     - 2.08% on VDD (14.6 mV) and 2.29% on VSS (16.0 mV), both worst at
       the SRAM at (8.9, 362.4) um, against 2.5%; the tenth run read 2.83%
       and 3.38% at the packer repeaters of the channel at x = 370.6 um
   * - drc
     - pass on the design
     - 0 violations on the 716 of 3,577 windows that the deck ran on; the
       tenth run had 227 of M7.W.2
   * - clocks
     - open
     - port-register skew 63.0 ps at SS on 16 of 1,044 port registers,
       73.5 ps at TT on 20, 78.9 ps at FF on 22 (limit 50 ps), latest
       reset_n_q (765.6 ps at SS against a mean of 702.6 ps); clock pin
       slew 45.2 ps at TT, 0 of 10,812 pins over 60 ps
   * - electrical
     - open
     - 834 pins over the 320 ps slew limit at SS, 522 at TT, 481 at FF;
       worst 657 ps at _31250_/A (a skid register of the input unit
       driving a net 104 um long); no capacitance miss
   * - slack
     - open
     - setup at SS -138.8 ps on 228 of 26,217 register endpoints, outputs
       -220.8 ps on 225 of 5,426; hold at FF -98.7 ps on 135, at TT -71.4
       ps on 103, at SS -37.1 ps on 29

Setup classes at SS:

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ps)
   * - lane ``pack_valid`` to the ports
     - 6
     - -220.8
   * - rst_n into the north attribute stage's out_valid
     - 1
     - -138.8
   * - lane ``pack_data`` to the ports
     - 217
     - -120.5
   * - ``pack_ready`` into the lanes
     - 3
     - -82.2
   * - lane ``bcast_credit`` into u_issue.credit_return
     - 2
     - -70.6
   * - walker step
     - 202
     - -53.8
   * - rst_n into the south attribute stage's out_valid
     - 1
     - -42.4
   * - scan_lockup_19 into lane 9's scan input
     - 1
     - -41.7
   * - attribute bus inputs into the south stage
     - 18
     - -33.4
   * - lane ``scan_out`` to the ports
     - 2
     - -16.1

Hold at FF: u_walker.busy into reset_n_q's scan input (-98.7 ps, over a
128 um scan wire that the ECO keeps as routed; reset_n_q stands in the
broadcast strip at (169.6, 385.6) um and is clocked from broadcast tap 9 of
the lane tree, 144 ps after u_walker.busy), 106 data inputs of the
broadcast copies (-92.6 ps, 90 of them from the issue unit; the ECO's
delay cells there were refused with RSZ-3017 on kept nets), 16 clock gate
enables of the copies (-73.9 ps), 10 broadcast registers (-76.1 ps) and 2
others. At the start of both ECOs the flow's own extraction, with SS and
FF loaded in one session, read -95.9 ps of hold on the routed database,
while the sign-off subset run on that database before the first ECO
(runs/2026-12-24-top-eleventh-run.rst) read -41.5 ps at FF; the
difference was not traced. The ECO puts no delay cell on a kept net, so
these endpoints stay as the detailed route left them.

Against the issue's figures
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the depth repair (eighth pass)
     - Tenth run
     - This database
   * - routing violations
     - 0
     - 1
     - 0
   * - clock pin slew at TT
     - 52.0 ps
     - 61.0 ps
     - 45.2 ps
   * - drop on VDD
     - 2.10%
     - 2.83%
     - 2.08%
   * - drop on VSS
     - 2.74%
     - 3.38%
     - 2.29%
   * - setup at SS, registers
     - -178.2 ps
     - -234.5 ps
     - -138.8 ps
   * - setup at SS, outputs
     - -294.7 ps
     - -219.5 ps
     - -220.8 ps
   * - hold at FF
     - -94.9 ps
     - -60.2 ps
     - -98.7 ps (worse)
   * - pins over the slew limit at SS
     - 1,090
     - 1,078
     - 834
   * - port-register skew at SS
     - 77.8 ps
     - 86.5 ps
     - 63.0 ps (TT 73.5, FF 78.9)
   * - M7.W.2 violations
     - 221
     - 227
     - 0
   * - flat skew over both levels at SS
     - 283.2 ps (first pass)
     - 304.3 ps
     - 238.7 ps

Every figure of the issue's list meets its earlier figure except hold at
FF, 3.8 ps worse than the eighth pass's -94.9 ps; port skew at FF (78.9
ps) is also worse than the tenth run's 64.5 ps, though the list names SS.

The project's checks on the same databases
------------------------------------------

Run on the final databases of this run and of the lane
(CHECK_STAGE=10_final), as ``make signoff`` runs them:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - check-scan
     - pass: lane 2 chains of 3,734 to 3,735 flops, 11,233 shift cycles in
       52 s; top 32 chains of 4,056 to 4,176 flops through the lanes and
       lock-up latches, 12,556 shift cycles in 1,060 s (4 Icarus runs)
   * - check-xprop
     - pass at both levels: no control output unknown in 64 cycles after
       reset (lane 3 control bits, top 18)
   * - check-shares
     - pass: SLVT lane 0.8%, top 9.8%, both levels 1.4%; flops behind
       clock gates lane 99.9%, top 97.4%, both levels 99.7%
   * - power-ratios
     - pass: top full 355.8 mW with each lane's own activity (top's cells
       58.3 mW), idle 19.1 mW (5.4%), partial 63.0 mW (17.7%); lane
       18.70 mW, idle 1.7%, partial 11.7% (idle and partial from
       ``signoff --only power`` on each workload's configuration, run
       again on these databases)
   * - flat-timing
     - fail: SS func setup -195.6 ps, hold -38.4 ps; FF func setup -27.7
       ps, hold -98.7 ps; scan_shift setup met at SS (+1,226.8 ps) and FF (+2,505.7 ps);
       clock skew over 130,316 register pins 238.7 ps at SS and 205.0 ps
       at FF (limit 100 ps), earliest u_input.triangle_n[399], latest
       scan_lockup_19; every net annotated
   * - lane-power
     - not run again: its inputs (the lane's final netlist and SPEF, and
       the top's RTL bench) are those of its run in
       runs/2026-12-24-top-tenth-signoff.rst, whose per-lane figures
       power-ratios reads (lanes 297.5 mW in ``full``, 5.4 mW in
       ``idle``, 37.6 mW in ``partial``)
   * - check-toggles
     - not run again: it judges the RTL, unchanged since its run in
       runs/2026-12-24-top-tenth-signoff.rst, and fails as listed in
       signoff/pending

What was not run
----------------

No repair after this sign-off run: the hold misses on kept nets, the
slew misses, port skew and the setup classes above are open. No hand-off
views were written from this database. lane-power and check-toggles were
not run again, as above.
