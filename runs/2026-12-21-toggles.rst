Toggle check over the three workloads
=====================================

The toggle check had held only the lanes, in run ``partial``. It now holds
every lane and the top's broadcast registers, attribute stages, rate table,
walker, prep and issue unit in runs ``full``, ``idle`` and ``partial``, on
the RTL traced by Verilator (``make check-toggles``, about 3.5 minutes:
81 s to build the traced bench, the rest to run and read the three dumps,
1.06 GB for ``full``).

Result
------

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles counted
     - Lanes
     - Stages
     - Verdict
   * - ``full``
     - 8,826
     - quiet 68 cycles each, no toggle while quiet
     - rate table 107 bits while quiet, the rest none
     - fail
   * - ``idle``
     - 4,060
     - quiet throughout, no toggle
     - quiet throughout, no toggle
     - pass
   * - ``partial``
     - 2,764
     - quiet 1,324 cycles each, no toggle while quiet
     - no toggle while quiet
     - pass

.. code-block:: text

   rate table            1          8557          269     77567           107
     FAIL: rate table toggled 107 bits while quiet, first rast_trace.tb.dut.u_rate_table.u_ram.addr at cycle 22
   test=full: FAIL

Every one of the 107 bits is on the SRAM's address. The walker loads its
output register on every step, so that the register's gate enable stays
off the span search, and marks an emitted tile by ``out_valid`` alone. The
rate table's address follows that register through the search steps, in
cycles in which the SRAM is not enabled. Small triangles in ``partial`` need
no search, so the address moves only with reads there. Holding the address
would need an RTL change after freeze, so the miss stands in the sign-off
pending list.

The windows were set to the smallest that pass on the design: with the
walker at one cycle its depth registers, which follow one step behind,
fail, and with the issue unit at two cycles its lanes' recent-tile counters
fail.

The check on a bad design
-------------------------

A copy of the RTL outside the repository with the enables of the broadcast
registers' and the attribute stages' clock gates tied high
(``rast_bcast_stage``, ``rast_attr_stage``), runs ``partial`` and ``idle``,
82 s:

.. code-block:: text

   FAIL: lane 0 toggled 47131 bits while quiet, first rast_trace.tb.dut.g_lane[0].bcast_data at cycle 38
   FAIL: broadcast 0 toggled 144721 bits while quiet, first rast_trace.tb.dut.g_lane[0].u_bcast.data_clk at cycle 12
   FAIL: attribute south toggled 5529 bits while quiet, first rast_trace.tb.dut.u_attr_south.data_clk at cycle 12
   test=partial: FAIL
   FAIL: broadcast 0 toggled 8121 bits while quiet, first rast_trace.tb.dut.g_lane[0].u_bcast.data_clk at cycle 12
   test=idle: FAIL
   lane_toggles: FAIL

All sixteen lanes and both attribute stages failed in the same way. With
every ``rast_icg`` held open instead, the bench itself stops at cycle 11
(lane 0 changed ``pack_data`` while ``pack_valid`` was low), and the check
fails on that run.

Reset in the same trace
-----------------------

A trace of run ``reset`` from the same build shows the top's ``rst_n`` low
from cycle 353 to 357 and every lane's reset two cycles later. Every lane
took broadcast beats at cycles 343, 346, 348 and 350, so each is reset with
tiles in flight, and the first beat after the reset reaches the lanes at
cycle 369, eleven cycles after their reset ends. A setup packet is offered
in the first cycle with ``rst_n`` high and accepted once ``setup_ready``
rises.

Not run
-------

The check reads the RTL only. Gate-level activity, which sign-off's power
runs use, was not held to the same rule.
