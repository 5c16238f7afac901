Depth range at the top of the depth range, lane rebuilt and signed off
======================================================================

Cause
-----

The depth stage (rtl/rast_lane_depth.sv) sums each coarse pixel's corners
as a 39-bit low part, whose top two bits carry -1, 0 or +1 into the 11-bit
high part of the tile's depth (``tile_depth[47:37]``). The maximum adds the
ceiling's 255 before the divide by 256. At a greatest corner within 255 of
2^47 that sum carries the value to 2^47 or just above, which is large, but
the sign after a carry of +1 was judged in 11 bits as
``high[10] ^ (&high[9:0])``, so a high part of 0x3FF read as negative and
``depth_bound`` gave 0 for the maximum. A flat plane at Z0 = 2^47 - 1 on a
4x4 tile gave range 0x0000FFFF (min 65535, max 0) where 0xFFFFFFFF is
right.

Fix
---

The sign after a carry of +1 is now judged with one more bit: negative only
when the high part is negative and its lower bits are not all ones
(``high[10] && !(&high[9:0])``). The other carries cannot leave the signed
range. The minimum is rounded down from a corner of at least -(2^47 - 1), so
its carry of -1 never passes -2^47, and no other rounding term is added in
the lane or in the top's preparation, whose sums are exact 48-bit sums of
values that setup keeps in range. The reference model already clamped both
bounds to 0xFFFF there.

Test
----

The depth run (model/gen_cases.py, run ``depth``) gains, at 1x1, 4x2 and
4x4, flat planes at 2^47 - 1, 2^47 - 255 and 2^47 - 256, and four sloped
planes whose greatest tile corner lies 1, 142, 200 and 255 below 2^47. On
the RTL before the change the run fails::

    run depth: engine 4, 1088 + 0 packets, period 1.000 ns
    ERROR at cycle 8573: lane 0 hash 07c2db79967ecc02, expected 263b47c81cb6cc02 over 1504 beats
    BENCH FAIL

With the change the depth, full and config runs pass in Verilator, and
``signoff run --only lock,design,bench,mutants,coverage`` passes at both
levels (lane mutants: survivors 108 and 109 in ``u_out.busy`` as before; top:
survivor 6 in the walker's row bound as before, 16 set aside by rule).

Equivalence exception of the top
--------------------------------

The top's ``[[retimed]]`` entry named ``u_issue.g_triangle*.entry_beat_n*``,
which under sign-off's naming rule is all 230 bits of both triangle slots.
Synthesis removes only bits 0 (the kind bit, held at 1) and 226 to 229 (no
field above bit 225), so the entry now names those five bits. The rtl check
was run on the top's scan netlist of this layout (2_scan.odb, a scratch
configuration that differs from signoff/rast_top.toml only in files.odb),
since the top had no final database yet::

    PASS  rtl          7 of 7 items passed, 142 s
            note: not a full proof: 7 of 41952 compare points rest on 20000 random cycles
            (g_bcast_copy[0].u_copy.data[229], g_bcast_copy[1].u_copy.data[229], u_issue.issue_data_n[226] and 4 more)

Its points.txt lists the issue register's bits 226 to 228 and both
broadcast copies' bit 229 as unmatched, the copies' bit 229 as undecided,
and the ten slot registers and the issue register's bit 229 as only in the
RTL. Every other compare point is proved. The check on the top's final
database has not been run.

Lane layout
-----------

``make lane`` on an empty build folder, 15 cores: synthesis 35 s, placement
219 s, tree 200 s, global route 165 s, detailed route 1,764 s, ECO 1,333 s
(123 setup endpoints at -10.3 ps, 48 cells resized, 214 hold buffers, one
incremental route), final 45 s. ``signoff run signoff/rast_lane.toml -j 4
--record``, 1,528 s::

    SIGNOFF PASS rast_lane: 27 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - before (runs/2026-12-21-lane-rebuild.rst)
     - this build
   * - setup slack, SS
     - +13.6 ps
     - +10.2 ps
   * - hold slack, scan_shift at FF
     - +3.8 ps
     - +2.6 ps
   * - port-register skew, SS
     - 25.5 ps
     - 48.1 ps (limit 50)
   * - clock pin slew, TT
     - 44.0 ps
     - 51.3 ps (limit 60)
   * - drop, VDD and VSS
     - 0.30%
     - 0.24% and 0.26%
   * - power at TT, run ``full``
     - 18.621 mW
     - 18.696 mW
   * - utilization of the core, placed and final
     - 57.0% and 62.2%
     - 57.7% and 62.6% (8,153 and 8,854 um2 of 14,139)
   * - synthesized cells
     - 58,525
     - 58,692
   * - rtl check, points on random runs
     - --
     - 1 of 23,143 (``u_depth.row[2]``)

The project's scripts on the lane's final database: check-scan (two chains
of 3,734 and 3,735 flops, 11,233 shift cycles in Icarus), check-xprop and
check-shares (SLVT 0.8%, 99.9% of flops gated) pass. The lane's power runs
of the other workloads (``signoff --only power``) give 0.324 mW idle and
2.181 mW partial, and ``make POWER_LEVELS=rast_lane power-ratios`` passes
with 1.7% and 11.7% (before 1.7% and 11.5%).
