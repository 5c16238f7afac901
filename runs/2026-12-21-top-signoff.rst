Top sign-off, first routed pass
===============================

The first full ``signoff run signoff/rast_top.toml --record`` on the routed
top ran to its end (2 h 28 min on 10 jobs). It judged the final database of
the first routed pass (flow of commit b1229eb, routed database from fe1eeac,
built on the signed-off lane's views; runs/2026-12-21-top-first-route.rst).
The configuration is that of commit d580fd8, with the reserved setup bits,
the lanes' scan inputs and the triangle-slot registers listed.

The verdict is SIGNOFF FAIL, with the checks as follows:

- 25 checks passed
- ir failed
- slack, clocks and electrical are open (their rows in signoff/pending)
- frozen, antenna, rebuilt, faults and record are not applicable

The figures are in runs/signoff.csv.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - lock, size, design, structure, bench, equiv, coverage, rtl
     - pass
     - 38,645 cells synthesized (36,998 logic); 100% of lines and branches
   * - gatesim, mutants
     - pass
     - 24 of 24 runs; mutants 96.7%, control mutants 100%
   * - crossings, placement, lvs, grid, macros, parasitics, corners
     - pass
     - 69,089 placed cells, 70.6% utilization with the lanes
   * - drc, routing
     - pass
     - 0 router violations; 716 of 3,577 windows checked by the deck
   * - exceptions, constrained, sdc, levels, goals
     - pass
     - 59,834 timed endpoints, 2 exceptions
   * - power
     - pass
     - 320.2 mW at TT on run ``full`` (the sixteen lanes 298.1 mW, each
       with the 18.63 mW of its own run)
   * - slack
     - open
     - setup -332.6 ps at SS (802 of 24,491 endpoints); output setup
       -325.0 ps (694 of 5,426); hold -61.6 ps at FF (384)
   * - electrical
     - open
     - 2,464 pins over the 320 ps slew limit at SS, worst 1.712 ns
   * - clocks
     - open
     - port skew 135.7 ps at SS (limit 50) on 525 of 1,045 port registers;
       clock slew 134.2 ps at TT (limit 60) on 90 pins
   * - ir
     - fail
     - 7.30% on VDD and 7.59% on VSS (limit 2%)

The report's own lines:

.. code-block:: text

   fail setup/func/SS: -0.33257 ns (at least 0), u_walker.a1[62]$_DFF_P_/QN to u_walker.next_row[142]$_DFFE_PP_/D; 802 of 24491 endpoints miss, by 115 ns in all
   fail output_setup/func/SS: -0.32503 ns (at least 0), g_lane[0].u_lane/pack_data[63] to pack_data[63]; 694 of 5426 endpoints miss, by 56 ns in all
   fail hold/func/FF: -0.061607 ns (at least 0), engine_id_q[1]$_DFF_P_/QN to u_walker.walked[47]$_DFF_P_/D; 384 of 24491 endpoints miss, by 5.742 ns in all
   fail port_skew/func/SS/clk: 0.13574 ns (at most 0.05), engine_id_q[1]$_DFF_P_/CLK at 0.6388, mean 0.7745; 525 of 1045 port registers over
   fail slew/func/TT: 134.24 ps (at most 60), u_attr_south/out_valid$_DFF_P_/CLK; 90 of 10334 pins over
   fail drop/VDD: 7.2999 % (at most 2), 51.1 mV at g_lane[15].u_lane (425.294, 614.28)
   fail drop/VSS: 7.5881 % (at most 2), 53.1 mV at g_lane[15].u_lane (425.122, 614.28)
   note: static, with ideal supplies: VDD at the 126 points of power.sources; VSS at the 126 points of power.sources

Supply drop
-----------

The drop is not local to one lane: every lane reads 37.7 to 51.1 mV at its
centre, the east column the most, and the top's own cells in the channels
up to 29 mV. The check takes each lane as a load of 18.63 mW at its M5
supply pins, which reach the top's grid only where they cross its M6
straps (0.288 um every 10.8 um); above them the M7 straps (0.544 um every
21.6 um), the M8 mesh (1.6 um every 25 um) and the M9 straps (1.6 um every
50 um) carry about 26.6 mA per lane. With the sheet resistances that the
check uses for these layers (0.38 to 0.40 ohm per square) the narrow upper
straps, not the vias, take most of the drop. Review row R23 holds the fix.

Workloads
---------

The power runs of ``test=idle`` and ``test=partial`` (signoff/rast_top.idle.toml
and .partial.toml, ``--only power``) gave 306.6 and 319.3 mW, because
sign-off counts each lane with the 18.63 mW of the lane's own full-load run
whatever the top's workload. ``make power-ratios`` therefore replaces the
lanes' share by the lane's own runs of the same workload (0.311 mW idle,
2.147 mW partial, lane 0 in the top's bench) and checks from the report's
note that the full-load figure is the one it removes.

.. list-table::
   :header-rows: 1

   * - Workload
     - Top run
     - Lanes from their own runs
     - Ratio to full load
   * - full
     - 320.2 mW
     - 320.2 mW
     - --
   * - idle
     - 306.6 mW
     - 13.5 mW
     - 4.2% (at most 15%)
   * - partial
     - 319.3 mW
     - 55.6 mW
     - 17.4% (at most 40%)

Flat timing and simulations
---------------------------

``make flat-timing`` read both final netlists from the run above, the top's
extracted parasitics and each lane copy's own (scripts/flat_timing.tcl,
about 17 minutes and 8 GB a session):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps)
     - Hold (ps)
     - Skew over 129,838 register pins (ps)
   * - func, SS
     - -332.6 (walker)
     - -55.3
     - 283.2
   * - func, FF
     - -179.1 (``pack_data`` outputs)
     - -61.6
     - 231.5
   * - scan_shift, SS
     - +1,552.6
     - -87.7
     - 283.2
   * - scan_shift, FF
     - +2,889.5
     - -67.8
     - 231.5

The flat figures agree with the top's timing on the lane views (setup
-332.6 ps at SS, hold -61.6 ps at FF). The skew runs from the broadcast
registers of lane 5 (622.8 ps at SS) to the lock-up latches on the scan
joins (906.0 ps), against the limit of 100 ps. The first sessions failed
the parasitics item on 1,307 outputs of the trees' dummy load cells, which
connect to nothing; the script now leaves unconnected cell outputs out, as
it did unloaded input ports, and still fails where a netlist's nets lack
parasitics.

The scan shift simulation (``make check-scan``) shifted all 32 chains of
4,055 to 4,057 flops, through the lanes and the lock-up latches, for 12,199
cycles in 2,862 s, and passed. The four-state simulation in Icarus
(``make check-xprop`` with the sixteen lane netlists) passed: the 18
control outputs were known in every one of 64 cycles after reset. Its
first attempt, with the sign-off run and detailed routing beside it, was
stopped by the kernel at 18 GB.

