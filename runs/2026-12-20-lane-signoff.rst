Lane sign-off, first full run
=============================

``signoff run signoff/rast_lane.toml`` in full on the routed lane
(build/rast_lane/10_final.odb and rast_lane.gds, commit f09d3b1), with
``--record`` (2,821 s with -j 8). The verdict is SIGNOFF FAIL, with 24
checks passed and slack and clocks failed, because those two misses were
not yet on the pending list when the run started. They are now.

First attempt
-------------

The first full run found 20,000 routing markers and eight M2 wires missing
from the GDS::

    fail rules/Min_Area/M2: 13791 ...
    fail rules/Corner_Spacing/M3: 4056 ...
    note: no wire has a patch: extract_parasitics drops them, so write the
          database and the DEF before it
    fail gds/wires: 8 wires, vias or pins of the database are missing from the GDS

The ECO stage had extracted parasitics on the routed database to report its
misses and then written that database on, so the router's patches were lost.
The stage now copies the routed database and extracts afterwards; with that,
LVS and the router's own checker found nothing more to report (below). The
same run also failed ``structure`` on the unread ``bcast_data[229]``, a bit
that is zero in both kinds of broadcast beat; it is now listed under
``[[allow]]`` with that reason.

Result
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - placement, size, structure, design, grid, parasitics, corners
     - pass; 58,525 synthesized cells (55,975 logic), 59.0% of the core
   * - bench, gatesim, coverage, mutants
     - pass; gate simulation 24 of 24 on both netlists; coverage 100%;
       mutant survivors 108 and 109 only keep ``u_out.busy`` high
   * - equiv, rtl, crossings
     - pass (equiv and rtl with ``scan_en`` = 0; one rtl point rests on
       20,000 random cycles)
   * - routing, drc, lvs
     - pass; no router marker; DRC on 36 of the die's 160 windows, 12,161
       markers in 11 rules that stock blocks break too; LVS by tracing
       metal to the cells' pins (ASAP7 has no LVS deck)
   * - electrical, sdc, constrained, exceptions
     - pass
   * - power, ir
     - pass; 18.0 mW at TT on run ``full`` (internal 10.3, switching 7.6,
       leakage 0.08, clock 2.7 mW); static drop 1.7 mV, 0.24% (limit 1%)
   * - slack
     - fail: setup -26.7 ps at SS (TNS -491 ps); hold -5.3 ps
   * - clocks
     - fail: clock pin slew 91.6 ps at TT (limit 60); lane skew 60 ps,
       port skew 33 ps, insertion 347 ps

The run wrote its figures to runs/signoff.csv. The idle and partial power
runs (signoff/rast_lane.idle.toml, rast_lane.partial.toml) were not run, so
the power ratios are not measured.

Misses
------

- Setup at SS: -26.7 ps on 37 endpoints, all from ``pack_ready`` into the
  output register ``u_out.pack_data``. The port budget gives ``pack_ready``
  600 ps after the mean clock arrival, and the output register's branch of
  the tree (through the root gate and the output gate) arrives about 50 ps
  before the mean.
- Hold: -4.3 ps from ``scan_in[1]`` to the first flop of chain 1 in ``func``
  (also -3.0 ps at TT and -2.0 ps at FF), and -5.3 ps at FF in
  ``scan_shift`` on 59 endpoints from the broadcast inputs. Both are port
  paths with a minimum input delay of 0 against registers clocked after the
  mean.
- Clock pin slew: 91.6 ps at TT on 4 of 7,469 pins (limit 60 ps): leaf
  buffers of the output buffer's entry gates.

All three stand in signoff/pending. The ECO stage could not mend them
(runs/2026-12-20-lane-route.rst).

The project's own checks on the same layout:

- scripts/check_scan.py passed (2 chains of 3,735 and 3,734 flops, 11,233
  shift cycles in Icarus, 212 s)
- scripts/check_xprop.sh passed (no control output unknown after reset)
- scripts/check_shares.tcl passed (SLVT 133 of 62,106 cells, 0.2%, and
  7,458 of 7,469 flops behind gates, 99.9%)
- scripts/lane_toggles.py passed on the RTL (no lane toggles while quiet in
  run ``partial``)

Flat timing and skew across both levels were not run, because they need the
routed top.
