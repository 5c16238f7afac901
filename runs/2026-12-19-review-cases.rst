Second review cases R15 and R16
===============================

Both cases were worked into the design before its first RTL, so the runs
below show that each test passes on the design and fails on a copy with the
fix taken out. The copies lived outside the repository.

R15: tiles queued ahead of a new triangle
-----------------------------------------

The bench run ``latency`` holds a large triangle whose rate changes at nearly
every tile (133 of 136), so the tile queue is full when the next triangle is
offered, followed by a small triangle right behind it. ``setup_ready``
counts the issue work ahead (``rast_issue``: two cycles for each walked tile
not yet issued, one for each rate change among them, one for each triangle
beat) and accepts only at eight cycles of work or less.

.. list-table::
   :header-rows: 1

   * - Design
     - ``latency`` run
     - ``full`` run
   * - as built
     - worst 15 cycles, BENCH PASS
     - worst 15 cycles, BENCH PASS
   * - copy accepting whatever the queue holds (the plan's first rule)
     - ``tag 000e: first result 24 cycles after acceptance, limit 16``
     - ``tag 0002: first result 18 cycles after acceptance, limit 16``

R16: clock gates shut during reset
----------------------------------

scripts/check_reset_gates.py finds every register whose synchronous reset is
driven by ``rst_n`` and proves with Yosys' SAT solver that every clock gate
on its clock path is enabled while ``rst_n`` and its registered copies are
low.

.. list-table::
   :header-rows: 1

   * - Design
     - Result
   * - lane as built
     - 13 registers reset by ``rst_n``, 1 gate enable in front of them,
       proved open in reset
   * - top as built (lanes as black boxes)
     - 104 registers reset by ``rst_n``, all on the ungated clock
   * - lane copy without the reset term in its root gate enable
     - ``FAILED, can be shut in reset: root_enable``; exit 1

The bench was also run from random register contents
(``+verilator+rand+reset+2``, seeds 1 to 3, runs reset, latency, idle,
config, stall_one and full) and passed. On the copy without the reset term
those runs passed as well: in this lane the output buffer's pointers open the
root gate themselves whenever they differ, so the failure that the case
describes cannot occur even without the reset term, and only the formal check
tells the two designs apart.
