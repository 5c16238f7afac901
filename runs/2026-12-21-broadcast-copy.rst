Broadcast copy stage
====================

On both routed passes of the top the broadcast registers of the far lanes
missed setup at SS by up to 237.3 ps, on about 1,060 ps of data path from
the issue register in the west region through some 25 buffers (review R20).
The RTL now passes the beat and the lanes' valids through one more register
stage, a copy for each half of the lane array (``g_bcast_copy[0].u_copy``
for lanes 0 to 7, ``g_bcast_copy[1].u_copy`` for lanes 8 to 15). The
broadcast registers take the beat from the copy of their half, and each
lane's wake is its valid in the copy, still one cycle ahead of
``bcast_valid``. Each copy loads its data only when one of its eight lanes
takes the beat. The issue register now holds the beat inverted, so that
the copies take it true from the flops' inverting outputs and the
broadcast registers still take it inverted.

A copy per row was not chosen. The longest wire is set by the spread of the
columns and the distance to the outer rows, which a copy per row in the
middle of its row does not shorten, and four copies would double the added
flops (2 x 238 now) and the broadcast wires that leave the west region,
where the top's global route is already crowded (R18).

Latency
-------

With the copy alone, run ``malformed`` failed::

    ERROR at cycle 850: tag 001f: first result 17 cycles after acceptance, limit 16

That triangle was accepted with eight issue cycles ahead of it (three tiles,
two of them with a rate change), the most that the acceptance rule allowed,
and its own first tile changed the rate. The same triangle took 16 cycles
before the change. The work limit ``ISSUE_WORK_LIMIT`` was lowered from 8 to
7, which takes the cycle back. Run ``latency``, written for the acceptance
rule (R15), had not reached this case, because its tiles all changed the
rate and the work drained three cycles at a time past 8 and 7. Two cases
were added to it whose work drains two cycles at a time, or three and then
two, with a rate bubble on the next triangle's first tile. With the copy and
the old limit it fails::

    ERROR at cycle 10265: tag 0010: first result 17 cycles after acceptance, limit 16

.. list-table:: Worst counted latency, cycles
   :header-rows: 1

   * - Run
     - before
     - new cases, old RTL
     - limit 7, no copy
     - copy and limit 7
   * - ``latency``
     - 15
     - 16
     - 15
     - 16
   * - ``malformed``, ``stall_one``
     - 16
     - 16
     - 15
     - 16
   * - the other runs, ``idle`` aside
     - 15
     - 15
     - 15
     - 16

With the copy, a triangle accepted with nothing ahead of it has its first
result sampled 16 cycles after acceptance, so the limit is now met with no
cycle to spare.

Throughput and credits
----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - before
     - copy and limit 7
   * - ``full``, cycles (ratio)
     - 8,761 (1.0061)
     - 8,766 (1.0067)
   * - ``walk``, ratio
     - 1.0056
     - 1.0062

Four of the five cycles come from the lower work limit, which accepts the
next large triangle a cycle later, and one from the longer pipeline. The
credit loop is a cycle longer. A probe on the issue unit's counters showed
that on run ``full`` the lowest credit count of any lane fell from two beats
to one, and that no tile waited for a credit while every lane was ready, so
the 12-beat buffer still holds one beat a cycle.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/rast_top.toml --only lock,design,bench,mutants``
     - bench 15 of 15 items in 35 s; mutants 29 of 30 and 20 of 20 in
       control logic, 612 s; survivor 6 in the walker's row 1 bound, which
       does not depend on the mutated bit, as before the change (also 29 of
       30, 640 s)
   * - ``signoff run signoff/rast_lane.toml --only lock,design,bench,mutants``
     - bench 15 of 15 items in 52 s; mutants 30 of 30 and 18 of 20 in
       control logic, 158 s; survivors 108 and 109 in the output stage's
       busy term, as before
   * - ``--only coverage``
     - top 829 of 829 lines and 243 of 243 branches, 54 s; lane 354 of 354
       lines and 97 of 97 branches, 41 s
   * - ``--only size``
     - 39,022 cells (38,645 before), registers 10,778 (10,302)
   * - scripts/check_reset_gates.py
     - pass, no gate of a reset register can be shut in reset

The lane's netlist from synthesis is unchanged, byte for byte, with the
copy module added to the modules that keep their hierarchy. The lock check
had nothing to compare where these runs were made, and the two locked limits
files are equal to their locked copies.

Review of the change
--------------------

A review of the change found no functional error and eight findings, rows
R25 to R32 of the design review. R27 and R28 (the copies' clock taps, scan
slices and place in the floorplan) are left to the flow.

The limit of 7 costs two issue cycles at every triangle boundary (R25). The
full run was repeated, and a rule that counts one more cycle of work while a
tile was issued in the cycle before, with a limit of 8, was built in a
scratch copy and run through the whole bench:

.. list-table:: Acceptance rule, measured
   :header-rows: 1

   * - Rule
     - ``full``, cycles (ratio)
     - ``walk``, ratio
     - Worst latency
   * - limit 7 (kept)
     - 8,766 (1.0067)
     - 1.0062
     - 16 in every run
   * - limit 8, one more cycle after a tile
     - 8,764 (1.0064)
     - 1.0059
     - 16 in every run
   * - limit 8
     - 8,762 (1.0062)
     - 1.0057
     - 17 in ``latency``, ``malformed`` and ``stall_one``

The goal of 1.02 is met with a margin of 0.013, and the other rule wins 2
cycles of 8,766, so the limit stays 7 and the rule keeps to the queue's
counts. The copies' gate now takes one bit a half, ``issue_any_valid``,
registered in ``rast_issue`` from the OR of the half's next lane valids
(R26). It changes no cycle of any run.

Two tests were added and two cases named (R29, R32). Run ``latency`` ends
with a band of 40 tiles at 1x1, whose 80 beats on each lane must leave in 80
consecutive cycles. Its two cases behind a large triangle are the small
triangle held back at a work of 8 (tag 0010) and the one taken at a work of
7, three tiles and a rate change with a tile just issued (tag 0012). Run
``reset`` ends segment A with a band of 21 tiles at 1x1. A probe in a scratch
build showed both copies holding a beat for all sixteen lanes in the first
cycle of the reset (``copy_valid`` ffff), where before they were empty, and
on run ``full`` no tile waiting for credits with every lane ready and a least
credit count of 1, as before. Scratch faults outside the repository gave:

.. list-table:: Faults against the bench
   :header-rows: 1

   * - Fault
     - Run
     - Cases before
     - Cases after
   * - limit 8
     - ``latency``
     - fails, tag 0010 at 17 cycles
     - fails, the same
   * - triangle beat waits for the tile spacing
     - ``latency``
     - fails, tag 0012 at 17 cycles
     - fails, the same
   * - one more cycle of credit return
     - ``latency``
     - passes (``walk`` fails, ratio 1.0888)
     - fails, 80 beats in 86 cycles
   * - 11 credits
     - ``latency``
     - passes (``walk`` fails, ratio 1.1054)
     - fails, 80 beats in 87 cycles
   * - one more cycle of credit return, 13 credits
     - ``latency``, ``walk``, ``full``
     - passes
     - passes
   * - tile queue pointers and count out of reset
     - ``reset``
     - passes
     - fails, segment B beat 0
   * - outstanding tile count out of reset
     - ``reset``
     - passes
     - fails, ``setup_ready`` does not rise
   * - copy valid out of reset, or held in reset, alone or with the
       broadcast valid held too
     - ``reset``
     - passes
     - passes

A fault in the copy's reset does not show at the ports. The copy holds a
stale valid for at most a cycle after the top leaves reset, and the lanes
leave it two register stages later, so the broadcast registers pass it to a
lane that still discards it.

.. list-table:: Figures before and after the review's fixes
   :header-rows: 1

   * - Figure
     - before
     - after
   * - worst counted latency, every run
     - 16
     - 16
   * - ``full``, cycles (ratio)
     - 8,766 (1.0067)
     - 8,766 (1.0067)
   * - ``walk``, ratio
     - 1.0062
     - 1.0062
   * - least credit count on ``full`` (probe)
     - 1
     - 1

.. list-table:: Sign-off runs after the review's fixes
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/rast_top.toml --only lock,design,bench,mutants``
     - bench 15 of 15 items in 42 s; mutants 29 of 30 and 20 of 20 in
       control logic, 615 s, the walker survivor 6 as before; 617 s in all
   * - ``signoff run signoff/rast_top.toml --only coverage``
     - 835 of 835 lines and 245 of 245 branches, 57 s
   * - ``signoff run signoff/rast_lane.toml --only lock,design,bench,mutants``
     - bench 15 of 15 items in 52 s; mutants 30 of 30 and 18 of 20 in
       control logic, survivors 108 and 109 as before; 156 s in all
   * - ``signoff run signoff/rast_lane.toml --only coverage``
     - 354 of 354 lines and 97 of 97 branches, 50 s
   * - ``make check-model``
     - 18 model tests pass, cases up to date, 5 s
   * - scripts/check_reset_gates.py design.json rast_lane
     - pass, 108 reset registers and no gate in front of them, 8 s

The lock check again had nothing to compare.

Not run
-------

Equivalence (``equiv`` and ``rtl``) compares a routed top's netlist, and the
top has not been laid out with the copies, so neither was run. The copies
have no floorplan fence and no clock tap yet. Until they do, the flow places
them with the rest of the top's logic in the west region and the wire is not
shortened. No timing was run on the change, so the gate enable of R26 is not yet
measured. The four-state reset simulation
of the synthesized top was started and stopped, because Icarus needed more
than 10 GB to compile the top with sixteen lane netlists.
