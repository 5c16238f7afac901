Top sign-off, tenth run's final database
========================================

``signoff run signoff/rast_top.toml -j 8 --record`` judged the final
database and GDS of the tenth run (runs/2026-12-23-top-tenth-route.rst):
the flow and RTL of commit eac8606, built on the views of the lane of
runs/2026-12-23-depth-range-lane.rst. The configuration is that of
eac8606, whose [[retimed]] entry names only the five constant bits of the
two triangle slots. The run took 7,569 s on 8 jobs with nothing else on
the machine. A first attempt, started beside the project's checks and
flat timing, was stopped by the kernel's out-of-memory killer in its DRC
and routing checks (the sign-off process held 32 GB); its finished checks
gave the same figures as the run reported here.

The verdict is SIGNOFF FAIL:

- 23 checks passed
- routing failed
- slack, clocks, electrical, ir and drc are open (their rows in
  signoff/pending)
- frozen, antenna, rebuilt, faults and record are not applicable

The figures are in runs/signoff.csv.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - lock, size, structure, design, bench, equiv, coverage, gatesim,
       mutants, levels, goals
     - pass
     - 37,491 logic cells (limit 42,000), 39,172 synthesized, 10,780
       registers; 24 of 24 gate-level runs; latency 16 cycles, 8,766
       cycles for 4,354 tiles on run ``full`` (ratio 1.0067)
   * - rtl
     - pass
     - 7 of 41,952 compare points on 20,000 random cycles, the same points
       as on the scan and routed netlists: unmatched
       g_bcast_copy[0/1].u_copy.data[229] and u_issue.issue_data_n[226]
       to [228]; undecided the copies' data[229]; only in the RTL the ten
       slot registers and u_issue.issue_data_n[229]. Every other point is
       proved.
   * - placement, grid, macros, crossings, parasitics, corners, lvs
     - pass
     - 80,428 placed cells, 71.4% of the core with the lanes; LVS traces
       the GDS's metal to the cells' pins (ASAP7 has no LVS deck), the
       lanes traced to their pins
   * - exceptions, constrained, sdc
     - pass
     - 63,286 timed endpoints, 2 exceptions
   * - power
     - pass
     - 357.9 mW at TT on run ``full`` with each lane at the 18.7 mW of its
       own run (top's cells 52.8 mW)
   * - routing
     - fail
     - 1 M2 spacing violation between lane 8's obstruction and net19947
       (repeater wire19948 to the D input of g_lane[8].u_bcast
       data_n[215]) at (70.841, 378.963) um; this is the one violation
       that the ECO stage's detailed route left (reports/eco_drc.rpt). No
       open, no short; 2,855,639 um of wire
   * - slack
     - open
     - setup at SS -234.5 ps on 205 of 26,217 register endpoints, outputs
       -219.5 ps on 219 of 5,426; hold at FF -60.2 ps on 40, at SS
       -42.3 ps on 1 (classes below)
   * - electrical
     - open
     - 1,078 pins over the 320 ps slew limit at SS (761 at TT, 735 at
       FF), worst 837 ps at eco_delay_21537686/A, a hold delay cell on a
       long net that the ECO keeps as routed
   * - clocks
     - open
     - port-register skew 86.5 ps at SS on 19 of 1,044 port registers
       (earliest u_attr_south/out_valid at 640.6 ps, mean 727.1 ps), 70.0
       ps at TT, 64.5 ps at FF (limit 50 ps); clock pin slew 61.0 ps at TT
       at u_issue.queue_read[1], 1 of 10,812 pins over 60 ps
   * - ir
     - open
     - 2.83% on VDD (19.8 mV at a packer repeater of lane 0) and 3.38% on
       VSS (23.7 mV at one of lane 2) in the channel at (370.6, 85 to 88)
       um, against the top's share of 2.5%; the eighth pass read 2.10% and
       2.74%
   * - drc
     - open
     - 227 violations of M7.W.2 (largest horizontal M7 width 640 nm) at
       the grid's 2.0 um M7 straps over the lanes; the deck ran on 716 of
       3,577 windows

Setup classes at SS (register endpoints under zero):

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst (ps)
   * - lane ``bcast_credit`` outputs into u_issue.credit_return
     - 5
     - -234.5
   * - lane ``pack_ready`` inputs (400 ps input budget and the repeaters to
       the lane)
     - 9
     - -118.6
   * - attribute stages' out_valid, from rst_n
     - 2
     - -115.7
   * - attribute bus inputs into the south attribute stage
     - 68
     - -101.3
   * - walker step (value, next_row, rows_left, remaining, u, idle)
     - 121
     - -41.7

Output endpoints under zero: 208 ``pack_data``, 8 ``pack_valid`` and 3
``scan_out`` bits, from lanes 4 (71), 0 (46), 12 (42), 8 (35), 1 (15), 13
(6), 2 (2), 5 and 9 (1 each). Hold at FF: 33 scan inputs and 2 data inputs
of the broadcast registers, 3 data inputs of the broadcast copies, lane 2's
``pack_ready`` input and one scan input of the south attribute stage.

Against the eighth pass's final database, the walker's step went from
-178.2 ps to -41.7 ps and the packer outputs from -294.7 ps on 634 to
-219.5 ps on 219, while slew (1,090 to 1,078 pins), port skew (77.8 to
86.5 ps) and drop (2.74% to 3.38% on VSS) did not improve, and a clock pin
slew and a routing miss are new.

The project's checks on the same databases
------------------------------------------

Run on the final databases of the tenth run and of the lane
(CHECK_STAGE=10_final), as ``make signoff`` runs them:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - check-scan
     - pass: lane 2 chains of 3,734 to 3,735 flops, 11,233 shift cycles in
       52 s; top 32 chains of 4,056 to 4,176 flops through the lanes and
       lock-up latches, 12,556 shift cycles in 1,067 s (4 Icarus runs)
   * - check-xprop
     - pass at both levels: no control output unknown in 64 cycles after
       reset (lane 3 control bits, top 18)
   * - check-shares
     - pass: SLVT lane 0.8%, top 8.0%, both levels 1.3%; flops behind
       clock gates lane 99.9%, top 97.4%, both levels 99.7%
   * - lane-power
     - pass: sixteen replays a run, outputs equal to the RTL's; lanes
       297.5 mW in ``full`` (18.29 to 19.13 mW each), 5.4 mW in ``idle``,
       37.6 mW in ``partial``
   * - power-ratios
     - pass: top full 356.2 mW with each lane's own activity, idle 19.0 mW
       (5.3%), partial 63.0 mW (17.7%); lane 18.70 mW, idle 1.7%, partial
       11.7% (idle and partial from ``signoff --only power`` on each
       workload's configuration)
   * - flat-timing
     - fail: SS func setup -229.4 ps, hold -42.3 ps; FF func setup -37.7
       ps (pack_data[1330]), hold -60.2 ps; scan_shift setup met at both
       corners; clock skew over 130,316 register pins 304.3 ps at SS and
       276.7 ps at FF (limit 100 ps), earliest u_attr_south/out_valid,
       latest scan_lockup_5; every net annotated
   * - check-toggles
     - fail as listed in signoff/pending: run ``full`` moves the rate
       table's SRAM address in cycles without a read; ``idle`` and
       ``partial`` pass

What was not run
----------------

Nothing was repaired after this sign-off run; the routing miss, the slew
and hold misses on kept nets and the M7 strap width are open. No hand-off
views were written from this database.
