Top, eighth pass routed: detailed route, extraction and the top's own ECO stage
=================================================================================

The eighth pass (runs/2026-12-22-top-eighth-pass.rst) ended at its global
route with an overflow of 373 and an estimate of -172.5 ps after the SLVT
swaps. It was not detailed-routed then. This run routes it, to measure the
gap between the global route's estimate and the extracted layout and to try
the ECO stage on the routed top. The flow up to the global route is that of
commit 0e59c39, unchanged since; the ECO stage is the one this record adds.
All figures are on the routed lane's views, setup at SS and hold at FF,
with the flow's extraction (OpenRCX with the platform's rules), unless a
line says otherwise. Nothing here is a sign-off figure.

Detailed route
--------------

``make build/rast_top/9_route.odb`` (flow/droute.tcl, 8 threads) took
3,293 s. The first iteration left 19,527 violations, the fourth 316, and
the stubborn-tile iterations ended at 0. The antenna check found 0 net and
0 pin violations. Wire: 2,805,220 um, of it 938,196 um on M6 and
537,880 um on M3; 1,007,785 vias.

Extracted, before any repair
----------------------------

The extraction first read back without the parasitics of the nets that carry
an instance's name: the SPEF reader takes ``NAME:INDEX`` for an instance's
pin where an instance has the net's name, and the top's tree names the
output nets of its taps, delay chains and lane branches after their buffers
(``clk_lane_half_0``, ``clk_tap_delay_*``, ``clk_leaf_delay_*``), as do the
scan wires. The final stage renames such nets before it extracts; the
shared ECO stage did not. Read that way, the lanes' clock pins arrived at
183 ps instead of 430 ps. The two readings of the same routed database:

.. list-table::
   :header-rows: 1

   * - Class (launch -> capture)
     - Tree nets without parasitics
     - Every net with its parasitics
   * - all: setup WNS, TNS
     - -220.4 ps, -60.12 ns
     - -315.5 ps, -156.08 ns
   * - all: hold WNS, TNS
     - -84.5 ps, -1.85 ns
     - -130.5 ps, -18.29 ns
   * - lane -> ``pack_data``
     - 31 endpoints, -148.7 ps
     - 1,524 endpoints, -97.19 ns, -315.5 ps
   * - walker -> walker
     - 296 endpoints, -55.91 ns, -220.4 ps
     - 299 endpoints, -55.02 ns, -217.8 ps
   * - attribute stage 1 -> stage 2
     - 10 endpoints, -145.0 ps
     - 13 endpoints, -178.2 ps
   * - lane -> ``scan_out``
     - 2 endpoints, -60.5 ps
     - 9 endpoints, -227.3 ps
   * - lane -> ``pack_valid``
     - 1 endpoint, -6.1 ps
     - 8 endpoints, -175.8 ps
   * - walker -> issue
     - 6 endpoints, -144.3 ps
     - 6 endpoints, -168.7 ps

The right-hand column is the routed top as it is. Against the global
route's estimate (walker -172.5 ps after the swaps, packer outputs 120
endpoints at -84.0 ps), the walker lost another 45 ps in routing, and the
outputs 230 ps.

Causes, from the paths
~~~~~~~~~~~~~~~~~~~~~~

* Packer outputs: lane 12's worst output (``pack_data[310]`` to port
  ``pack_data[4150]``) leaves the lane at 920.6 ps, of which 430.4 ps is
  the top's tree to the lane's clock pin, against a capture reference at
  1,670.9 ps (``u_input.combiner[0]``). Its three repeaters are BUFx4 cells
  driving 51.1, 61.2 and 51.9 fF (48, 209 and 224 ps), and the port buffer
  is a BUFx2 (154 ps). The repeaters are too small for their wires, and the
  lanes' clock arrives too early for the output budget to help.
* Walker: the worst path, ``u_walker.a3[44]`` to ``u_walker.next_row[70]``,
  starts at a triangle register that is loaded with the triangle and read
  by the first step after it, so it is a true single-cycle path. Paths
  from the triangle registers a1, a3, a5 and a7 are the worst
  (-165.9 to -220.4 ps), those from ``value`` reach -133.3 ps, and every
  other start group of the walker passes. On the global route, the first
  two stages of the worst path (the register's 7 loads, then an ``INVx1``)
  carried 29.3 and 20.9 fF where the placement estimate gave about 14
  and 7.5 fF for the same nets: the router took the 33.5 um ``INVx1`` net
  through M4, M5 and M6.
* A trial global route of the same tree database without
  ``-critical_nets_percentage 10 -resistance_aware`` (scratch, ten rounds)
  estimated -332.5 ps, with 778 packer outputs failing, against -253.5 ps
  with them: the stage keeps both options.

ECO on the routed top
---------------------

The shared ECO stage (flow/eco.tcl) is hashed into the lane's stamps, so
the top has a stage of its own, flow/rast_top/eco.tcl: threshold swaps,
sizing and pin swaps for setup (``vt_swap,sizeup,swap``, margin 20 ps),
delay cells in one batch for hold (margin 5 ps at FF), the new and changed
cells legalized with every other cell locked, and their nets routed again
in one incremental pass. A pin swap exchanges the nets on two inputs, so a
cell's recorded state holds its pins' nets, and a swapped cell's nets are
routed again.

First run
~~~~~~~~~

The first run had slew repair (``repair_design``) as well, no kept nets,
and the tree nets without parasitics. It ran 52 minutes: repair_design
inserted 312 buffers and resized 45 cells, repair_timing resized 1,761
cells (943 up, 817 threshold) and swapped pins on 207 (WNS on its own
reading from -165.6 to -93.6 ps), the hold batch added 364 delay cells for
236 endpoints, legalization moved 691 cells by at most 8.6 um, and 5,468
nets were routed again (0 violations). Its own reading after the route:
-720.8 ps, TNS -27.89 ns, hold -14.4 ps. Extracted again with every net's
parasitics (scratch): -842.4 ps, TNS -62.90 ns, hold -107.8 ps. By class:
the walker went from -217.8 to -97.6 ps (256 endpoints, -7.47 ns), and
the packer outputs from 1,524 to 745 endpoints (-97.19 to -35.43 ns) but
down to -828.3 ps, with a broadcast copy's ``out_valid[3]`` to lane 11 at
-842.4 ps.

Cause of the new misses: nets that were cut and routed again in the
incremental pass took detours. A resized packer repeater's net grew to
83.7 fF (560 ps), and a BUFx2 that repair_design put on the copy's output
drove 129.8 fF, 1,186 ps at the next stage. The ten rounds of the global
route had placed those long wires; the incremental route does not find
them again.

Second run
~~~~~~~~~~

Changes: nets named after an instance are renamed before extracting, as
in the final stage; every signal net whose pins span more than 120 um, and
every cell on one, is kept as routed (``setDoNotTouch`` for the repair,
cleared before the database is written); the hold batch leaves endpoints on
kept nets alone. A first attempt with ``repair_design`` stopped with
RSZ-3006, where it tried to buffer in front of a kept cell, so slew repair
was taken out: the pins over the limit lie on the kept nets.

A second make of the stage, started by mistake about 15 s after this one,
wrote the same report files and stopped at reading the SPEF that both had
written (STA-1670); the run reported here is the first, whose script
differs from the committed one only in the wrapping of its opening
comment.

The run took 7,342 s: 1,149 long nets and 2,909 cells on them were
kept; repair_timing resized 4,355 cells (3,212 up, 1,117 threshold) and
swapped pins on 355, and took its own reading from -315.5 to -178.2 ps
with 1,923 endpoints left, nearly all of them packer outputs on kept
nets. The hold batch put 1,749 delay cells in front of 434, 269 and 117
endpoints in three passes; 303 insertions were refused at kept cells (the
broadcast copies' data and scan inputs and copy clock gates' enables) and
those endpoints were left. 8,614 nets were routed again, from 34,618
violations after the first iteration to 0.

.. list-table::
   :header-rows: 1

   * - Class or figure
     - Before the ECO
     - After the ECO
   * - setup WNS, TNS
     - -315.5 ps, -156.08 ns
     - -357.4 ps, -112.43 ns
   * - hold WNS, TNS (FF)
     - -130.5 ps, -18.29 ns
     - -94.9 ps, -4.30 ns
   * - lane -> ``pack_data``
     - 1,524 endpoints, -97.19 ns, -315.5 ps
     - 1,543 endpoints, -91.42 ns, -357.4 ps
   * - walker -> walker
     - 299 endpoints, -55.02 ns, -217.8 ps
     - 279 endpoints, -18.08 ns, -155.9 ps
   * - lane -> ``pack_valid``
     - 8 endpoints, -175.8 ps
     - 8 endpoints, -201.2 ps
   * - lane -> ``scan_out``
     - 9 endpoints, -227.3 ps
     - 9 endpoints, -179.5 ps
   * - attribute stage 1 -> stage 2
     - 13 endpoints, -178.2 ps
     - 13 endpoints, -178.2 ps
   * - walker -> issue
     - 6 endpoints, -168.7 ps
     - 5 endpoints, -44.6 ps
   * - lane -> issue (credits)
     - 3 endpoints, -102.1 ps
     - 3 endpoints, -108.9 ps

The kept classes (packer and scan outputs, attribute bus) stay where they
were or move by up to 42 ps with the rerouted nets around them; the
walker gains 62 ps and most of its total, and hold 35.6 ps of its worst
miss and three quarters of its total. The database is
build/rast_top/9_eco.odb of this run. The final stage on it (fill,
extraction again, flow/final.tcl) reports at SS only, with the constraints
read after the parasitics: setup -294.7 ps, TNS -44.25 ns, hold at SS
-80.8 ps, and 1,090 pins over the slew limit; the ECO stage reads the
constraints before the parasitics and both corners. The difference between
the two readings (-357.4 against -294.7 ps, -112.43 against -44.25 ns) has
not been traced; the output budgets' reference arrival is the first
suspect. Neither is a sign-off figure.

Repeaters for the extracted wire
--------------------------------

The packer repeaters cannot be sized after routing without cutting their
wires, so the cause is fixed where they are placed
(flow/rast_top/repeaters.tcl): every packer, scan and attribute repeater
is a BUFx12f instead of a BUFx4. The top built again from placement with
that change, to its global route (stage times: placement 263 s, tree 1,514 s,
global route 1,505 s):

.. list-table::
   :header-rows: 1

   * - Figure
     - Eighth pass (BUFx4)
     - With BUFx12f repeaters
   * - after the tree: setup WNS, TNS; hold
     - -9.4 ps, -0.14 ns; +5.6 ps
     - -77.4 ps, -0.15 ns; +10.3 ps
   * - global route overflow after ten rounds
     - 373
     - 325 (192 on M6, 103 on M4)
   * - lane -> ``pack_data`` before the swaps
     - 644 endpoints, -18.51 ns, -128.8 ps
     - 13 endpoints, -0.16 ns, -25.6 ps
   * - walker -> walker before the swaps
     - 301 endpoints, -66.10 ns, -253.5 ps
     - 303 endpoints, -62.87 ns, -258.0 ps
   * - after the SLVT swaps: setup WNS, TNS; hold
     - -172.5 ps, -45.61 ns; -94.6 ps
     - -159.5 ps, -34.14 ns; -103.7 ps
   * - SLVT share after the swaps
     - 10.5%
     - 12.7%

The global route's estimate of the packer outputs is now small, but on the
eighth pass the estimate (-84.0 ps on 120 endpoints after the swaps) missed
the extracted figure by 230 ps, most of it coupling between the M6 wires,
so the change is judged only once routed. It was not detailed-routed in
this session.

Layout picture
--------------

runs/route_top_eighth_pass.png is the routed top after its ECO and final
stage (10_final.def drawn by flow/image.py, 800 pixels wide). The lanes
show as their supply grid, and the fill hides the top's own cells, so the
repeaters and the clock tree cannot be told apart in it; a picture that
shows them is still open.

Verdict
-------

The eighth pass is routed with 0 violations and 0 antennas, but misses
setup by 357.4 ps and hold by 94.9 ps after its ECO, extracted by the flow.
It is the best routed top by total (-112.43 ns against the second pass's
-126.8 ns) but not by worst slack (-357.0 ps there). It was not streamed
or signed off. The global route's estimate was not pessimistic on this
layout: the walker lost 45 ps more in routing, and the packer outputs
230 ps more, through coupling on M6 that the estimate does not see. Sizing
on the routed database reaches the walker's short nets (-217.8 to
-155.9 ps) without harm once the long nets are kept; sizing that cuts long
nets puts them on detours.

Next steps
----------

* Route the top on the flow of this record's last commit (BUFx12f
  repeaters), extract, and run the ECO stage, whose walker and hold gains
  above carry over.
* The walker's step: after sizing on the route it still misses by about
  156 ps on 279 endpoints. Its worst paths start at the triangle registers
  a1 to a7, which the first step after a load reads, so no exception
  applies; the remaining causes are the depth of the candidate adders and
  the wire in the narrow west region.
* Hold at the broadcast copies' inputs: 303 delay cells were refused there
  because the copies drive long nets; hold buffers before the tree's
  repair, or a kept net's load that may take a delay cell in front of it.
* Slew: 1,108 pins over the limit after the ECO, worst 894 ps at a delay
  cell's input; the kept long nets had no slew repair.
