Lemnos-RAST implementation plan
===============================

Lemnos-RAST is the coverage stage of one raster engine of a desktop GPU. It
takes triangle and configuration packets from triangle setup on one 512-bit
port, walks the 16x16-pixel screen tiles of each triangle's bounding box that
its engine owns, and broadcasts every tile to sixteen coverage lanes. Each
lane owns a 4x4-pixel block of the tile, tests the standard 4x sample
positions against the three edges, folds the coverage into coarse-pixel masks
at the tile's shading rate, gives each coarse pixel a 16-bit depth range, and
sends its result on its own 320-bit port to the pixel packer. A 256-bit
attribute bus from setup to the interpolator passes through the block in two
register stages.

The block is built for ASAP7 at 1.0 GHz. The coverage lane ``rast_lane`` is
hardened once and placed sixteen times in the top ``rast_top``, which also
holds the walker, the rate-table SRAM and the attribute stages. Formats and
the behaviour at the ports are specified in the Lemnos-RAST interface
specification, and what the chip needs around the block in the Lemnos-RAST
integration notes. The edge functions and the tile traversal follow Lloyd,
Govindaraju, Molnar and Manocha, "Practical logarithmic rasterization for
low-error shadow maps" (Graphics Hardware 2007), section 4.1 and the first
part of section 4.3, on a uniform grid without its depth compression.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Work
   * - ``rast_input``
     - top
     - skid register, decode, configuration registers, table-write ordering,
       acceptance rule
   * - ``rast_prep``
     - top
     - first owned tile of the box, edge and depth values there, step
       multiples for the walker (two stages)
   * - ``rast_walker``
     - top
     - span search and tile stepping, one step a cycle
   * - ``rast_rate_table``, ``rast_rate_ram``
     - top
     - rate-table read and write around ``fakeram_256x64``, nibble select,
       combine, rate-change detect
   * - ``rast_issue``
     - top
     - tile queue, credits, triangle and tile beats, lane masks and valids
   * - ``rast_bcast_copy``
     - top, two
     - copy of the issue register near the middle of the lane array, one for
       each half, loaded only when a lane of its half takes the beat
   * - ``rast_bcast_stage``
     - top, one a lane
     - broadcast register at the lane's west edge, loaded only for its lane
   * - ``rast_attr_stage``
     - top, two
     - attribute bus register stage
   * - ``rast_icg``
     - both
     - clock gate wrapper around the kit's integrated clock gate
   * - ``rast_lane_input``
     - lane
     - input register, triangle fields of the last triangle beat
   * - ``rast_lane_edge``
     - lane
     - ``SAMPLE_TESTS`` sample tests a cycle against three edges
   * - ``rast_lane_depth``
     - lane
     - corner depths, clamp and exact rescale
   * - ``rast_lane_fold``
     - lane
     - coverage in coarse-pixel order
   * - ``rast_lane_out``
     - lane
     - beat format, output buffer with bypass, credits

Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Unit
     - Work
   * - 0
     - ``rast_input``
     - skid register takes the accepted packet
   * - 1
     - ``rast_input``
     - decode, configuration attached to triangles, table writes ordered
   * - 2, 3
     - ``rast_prep``
     - first owned tile, C + A X0 + B Y0 and depth there
   * - 4
     - ``rast_walker``
     - step, corner tests, lane mask, table address
   * - 5
     - ``rast_rate_table``
     - table word captured, nibble select, combine, rate change
   * - 6
     - ``rast_issue``
     - tile queue entry written
   * - 7
     - ``rast_issue``
     - credit check, triangle beat into the issue register
   * - 8
     - ``rast_issue``
     - first tile beat into the issue register
   * - 9
     - ``rast_bcast_copy``
     - one register for each half of the lane array, near its middle
   * - 10
     - ``rast_bcast_stage``
     - one register a lane, at the lane's west edge
   * - 11
     - ``rast_lane_input``
     - lane input register
   * - 12 to 15
     - lane
     - edge tests over two cycles, depth and fold, beat format
   * - 16
     - ``rast_lane_out``
     - ``pack_valid`` sampled by the packer

The edges are those of a triangle accepted at edge 0 with nothing ahead of
it, and the first result is sampled at edge 16, the limit. A rate bubble on
its first tile costs nothing there, because no tile was issued in the three
cycles before. The lane must present its first beat at most five edges
after its input samples the tile. The copy stage (review R20) takes the last
free cycle, and without it the first result came at edge 15.

A triangle that arrives during a long walk would wait for the tiles ahead of
it. ``setup_ready`` is therefore registered and high only when a triangle
accepted in that cycle meets the limit. That is the case when all of the
following hold:

- the walker is done with earlier triangles
- no earlier packet is waiting before it
- no table write is pending
- the issue cycles still ahead are at most ``ISSUE_WORK_LIMIT`` = 7, counting
  two for each walked tile not yet issued, one for each rate change among
  them and one for each triangle beat

The work is counted in the cycle before ``setup_ready`` is registered, two
cycles before the acceptance. The input, preparation and walk of the new
triangle hide that much work, so its first tile still enters the issue
register at edge 8, including a rate bubble. The tightest case is three
tiles and one rate change ahead, counted in the cycle that begins as a tile
enters the issue register, so that the first of the three waits a cycle for
its spacing. With a limit of 8, four tiles in that state and a bubble bring
the first result to edge 17 (run ``latency``). Configuration packets wait
under the same rule. Large triangles back to back still lose little, because
the next triangle is accepted while the last queued tiles of the one before
drain, and its input and preparation overlap them.

Throughput
----------

A tile takes 64 / ``SAMPLE_TESTS`` cycles of edge tests in a lane, two at
``SAMPLE_TESTS`` = 32, so issue sends one tile every two cycles, plus one
bubble cycle before a tile whose combined rate differs from the tile before
it. The locked throughput goal divides the cycles from the first acceptance
to the last result beat by 2 tiles + rate changes, and the ratio must be at
most 1.02. The goal holds at every rate, since a cycle is counted for each
rate change. It covers triangles of at least 50 tiles that fill about half of
their box, offered back to back. With a rate change at nearly every tile the
ratio measured on the RTL testbench is 1.003.

The acceptance rule costs two issue cycles at each triangle boundary. With no
rate changes the next triangle is accepted with three 1x1 tiles queued rather
than four, so its first tile issues two cycles after the tiles ahead would
allow. On run ``full`` this is 4 of 8,766 cycles. For this loss alone to stay
within the goal a triangle needs at least 50 tiles. Counting one more cycle
while a tile was issued in the cycle before, with a limit of 8, takes one of
the two cycles back. On run ``full`` that is 2 cycles, so it is not done
(review R25).

A triangle fills at most half of its box. The walker therefore tests eight
owned tiles of the current row a cycle, jumps to the first that passes the
corner test, steps one tile a cycle along the span, and leaves the row at the
first failing tile after the span or at the box's last owned column. It
steps twice as fast as issue consumes, so a queue of at least four tiles
between the walker and issue absorbs the row changes and span searches. A
row whose span starts far from the box's first owned column costs up to
eight search cycles (64 owned tiles with the span at the far end), which the
queue hides only after a row of four tiles or more. Thinner triangles are
therefore not held to the goal. Measured on the RTL testbench from the first
to the last result beat, random triangles of any fill with at least 50 tiles
each reached 1.031, and thin slivers in boxes of the whole screen width
reached 1.048.

At 1x1 every tile gives two result beats in two cycles, so each lane's output
port runs at one beat a cycle. With an always-ready packer the credits must
not throttle issue. The credit round trip runs from a tile's issue decision
through the issue register, the copy, the broadcast register and the lane to
its first beat leaving, then through the lane's credit register and the
issue unit's, until the counter is usable for the next issue decision. That
is eleven cycles, twelve beats at one beat a cycle with the second beat of a
tile, so the lane's output buffer holds ``LANE_BUFFER_BEATS`` = 12 beats and
the credit counters start at 12. The copy stage added a cycle to the loop
and used the one beat of margin that it had, so on run ``full`` a counter
falls to one beat at the least (two before) and no tile waits for a credit.
The loop has no cycle to spare. The credit return must stay one register in
the lane and one in the issue unit, and any further cycle in the loop needs
``LANE_BUFFER_BEATS`` = 13.

Clocking, reset and test
------------------------

There is one clock, ``clk``, at 1.0 GHz in mode ``func`` and at 100 MHz in
mode ``scan_shift`` with ``scan_en`` high. Every clock gate is ``rast_icg``
with its test enable on ``scan_en``. Flops are scan flops without asynchronous
reset.

Each lane has one gate at its clock root, open while the lane holds a tile, a
result or a credit to return, in the cycle after its registered wake bit, and
while its registered reset is active. Stage gates below it are enabled by the
valid of the data that the stage loads. The valids, the credit count, the wake
and the reset register run on a small ungated branch. A lane outside every box
gets no wake and no beat, and its clock stays stopped. The top gates each
broadcast register by its lane's valid, and the walker, queue and issue
registers by their loads. Each broadcast copy is gated by a bit that the issue
unit registers for its half, the OR of the next valids of its eight lanes, so
that the gate's enable is one registered wire from the west region and not an
OR of eight (review R26).
Every gate of a register that is reset is open during reset, so its reset
takes effect whatever the gate's state at power-up. At least 90% of all flops
are behind a gate.

``rst_n`` is registered once in the top, again in each lane's broadcast
strip, and once more in each lane. Reset is at least four cycles long. The
attribute stages' valid registers are cleared by ``rst_n`` itself. What
reset keeps, the rate table included, is given in the Lemnos-RAST interface
specification, section Reset.

The top's clock tree feeds the sixteen lane clock pins at matched delay and
clocks its own registers at the lanes' insertion delay, so that skew over the
registers of both levels stays within 100 ps. The clock pin sits on the west
edge just above the SRAM, and two ``BUFx12f`` taps beside it split the
clock. The lane tap drives an H-tree of ``BUFx16f`` buffers in the
channels, symmetric about the array's centre, and a ``BUFx12f`` 6 um west of
each lane clock pin. Each lane's broadcast register hangs on that lane's
quarter of the H-tree through ``BUFx4`` delay buffers, added one for each
20 ps by which the lane's registers follow it. The register tap drives the
tree builder's tree of the west region's registers and gated nets (leaves
of at most 20 sinks within 40 um), and ``BUFx4`` delay buffers on the
earlier tap bring the mean offset between the two sides, over SS and FF,
within half a buffer.

As built in the first routed pass, the lanes' registers follow the top's by
-6.7 ps at SS and +34.2 ps at FF on average, but the lane clock pins spread
over 77 ps at SS (run record *Top: global route to convergence and the
first routed pass*, design review row R21). Flat timing over both levels
measured 283.2 ps of skew, from the broadcast registers of lane 5 to the
lock-up latches of the scan joins (run record *Top sign-off, first routed
pass*). The 100 ps limit is not met.

Each lane has two scan chains and the top 32. Top chain 2k + j runs through
a slice of the top's registers and half of lane k's broadcast register, and
then lane k's chain j, with a lock-up latch on the top's side of each
join. The flow times ``scan_shift`` with ``scan_en`` free of case analysis,
so that shift hold is repaired. Sign-off holds it at 1 by case analysis.

Floorplan
---------

Lane outline
~~~~~~~~~~~~

The lane outline is set so that the cells of the lane's synthesis fill 58%
of it. With lane width w, lane height h, channel width c, west region width
s and margin m, the die is

    W = s + 4w + 4c + m,    H = 4h + 3c + 2m,

and the 1.5:1 outline (H = 1.5 W) fixes the lane's aspect ratio. With
s = 30 um, c = 10 um and m = 5 um, h = 18.125 + 1.5 w. The restructured
lane's synthesized cell area of 8,312 um2 gives an outline of 14,331 um2,
which snapped to the top's placement and track grid (0.432 um in x, 2.16 um
in y) is 92.448 x 157.680 um. ``make lane-outline`` derives it again from a
synthesis report. The outline was kept when the lane's adders moved to
Han-Carlson (7,278 um2), so its placed cells fill 57% of the core before the
clock tree and hold repair (run record *Lane adders*).

The lane routes M2 to M5. Its supply pins are M5 straps. The clock pin sits
on M4 at the middle of the west edge, with the broadcast, wake, reset, lane
number, scan and credit pins on the west edge, and the packer port and scan
outputs on the east edge, all on M4.

Top
~~~

The die is 482.112 x 723.060 um (0.3486 mm2, aspect 1.4998). The west region
was built 60.48 um wide rather than the 30 um of the lane rule, because at
30 um the top's global route overflowed there (design review row R18). The
extra width adds to the die's height through the aspect ratio, and that
height went to the north and south margins, so the lane outline still
follows the rule above.

.. list-table::
   :header-rows: 1

   * - Item
     - As built
   * - west region
     - x 0 to 60.48 um, full height
   * - channels
     - 10.368 um between the region and column 0 and between columns,
       10.8 um between rows
   * - margins
     - 10.368 um east, 29.97 um north and south
   * - lane k
     - column k mod 4, row k div 4 (row 0 south), orientation R0, at
       x = 70.848 + 102.816 (k mod 4) um, y = 29.97 + 168.48 (k div 4) um
   * - SRAM
     - against the west edge at mid-height, mirrored (MY) so that its pins
       face east
   * - walker
     - a band of the west region across the SRAM, from 20 um below it to
       40 um above it
   * - input stage and prep
     - the west region south of the walker's band
   * - issue unit and the rest
     - the west region north of the walker's band
   * - attribute stages
     - the south (stage 1) and north (stage 2) margins above the west lane
       column, x 70.848 to 163.296 um
   * - broadcast registers
     - a strip 3.024 um wide in the channel at each lane's west edge

The broadcast runs from the issue register to two copies in the channel
between the first and second columns, ``g_bcast_copy[0].u_copy`` for lanes 0
to 7 in the broadcast strip of lane 5 (row 1) and ``g_bcast_copy[1].u_copy``
for lanes 8 to 15 in the strip of lane 9 (row 2), each clocked from the tap
of the strip that it stands in, and from each copy along the rows of its
half and north and south in the channel west of each column. The reset
register reaches the sixteen strips over a buffered line of its own: a root
and a trunk buffer for each half in the same channel, a buffer for each
column and half in the channel between that half's rows, and one beside
each strip. No wire is then much
longer than about 450 um, where the path from the issue register to the far
broadcast registers was up to about 750 um (review R20). Lane
outputs leave each lane's east edge and run east on M6 over the lanes of
their own row to the ``pack_`` pins of that row's band on the east edge. The
pins of a row's four lanes, scan outputs included, are interleaved in the
order of the lane pins and spread evenly over the band. The packer outputs
of the two west columns get a ``BUFx4`` repeater in each channel that they
cross before the east column, on the line from the lane pin to the port
buffer (design review row R19). The attribute pins lie on the south and
north edges above the west lane column, beside their stages, and the bus
runs north from stage 1 to stage 2 on M7 over that column, with a repeater
beside each stage 1 flop and one in each channel between lane rows
(design review row R24). Pin sides, layers and bands are given in the
integration notes.

Track budget
~~~~~~~~~~~~

Over the last lane of a row run the outputs of the three lanes west of it
(3 x 321 wires) and about ten others. M6 has a 64 nm pitch, so the 157.7 um
lane offers about 2,460 tracks, of which the top's M6 straps over the lanes
must leave enough that these wires use at most 75% of the rest. A 10 um
channel offers about 156 tracks on each of M6 and M7 and more on the lower
layers, for the 230-bit broadcast, the wake and valid bits and the credits.

Power grid
~~~~~~~~~~

The lane has M1 rails with M2 twins, an M4 and M5 ring and M5 straps, and
its supply pins are its M5 straps. The top has M1 and M2 rails and M5 straps
over its own rows, M6, M7 and M8 straps over the whole core and an M9 mesh
whose straps are the block's supply pins. The top reaches the lanes' M5
pins from its M6 straps and the SRAM's M4 pins through M5 straps of their
own. The straps of this revision are listed in one table in the integration
notes, section Power grid. The upper grid is being made denser over the
lanes (design review row R23), and that table is replaced as a whole when it
changes.

The static drop of 3% is shared between the levels, since their drops add.
At most 0.5% may fall inside a lane and 2.5% in the top, both at the corner
of the power check. The share was first 1% and 2%, and moved once the
signed-off lane measured 0.30%, because the grid of the top over the lanes
carries the current of sixteen lanes. The top is fed at points on its M9
straps every 50 um, standing for the package bumps. The SRAM is taken at
3 mW.

Port budgets
------------

Top ports are timed against the mean clock arrival at the registers. Each
port meets one register with a short wire.

.. list-table::
   :header-rows: 1

   * - Top ports
     - ``func``
     - ``scan_shift``
   * - setup ports
     - 400 ps in and out
     - 4 ns
   * - lane ports
     - 400 ps
     - 4 ns
   * - attribute bus
     - 450 ps both ways
     - 4 ns
   * - other ports
     - 400 ps
     - 4 ns

The budgets of the lane follow from the floorplan of the top and stand in
the sign-off configuration of the lane.

.. list-table::
   :header-rows: 1

   * - Lane port
     - Budget
     - Note
   * - broadcast
     - at most 250 ps
     - comes from the broadcast register of the lane a few microns away, so
       it arrives early and hold binds there
   * - reset
     -
     - comes from a register in the same strip
   * - wake
     - 500 ps, kept and now loose
     - comes from the broadcast copy of the lane's half of the array and is
       registered at once
   * - ``pack_ready``
     - about 600 ps after the clock
     -
   * - lane outputs and credits
     - leave within 350 ps of the clock
     -

Sizes
-----

The plan's estimates were 22,000 cells for a lane at ``SAMPLE_TESTS`` = 32
and 14,000 for the top plus the SRAM, about 366,000 in all. The first
synthesis counted far more, and after the RTL was restructured the sizes
are those measured:

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Measured
     - Record
   * - lane
     - 22,000 cells
     - about 56,000 logic cells (55,975)
     - Lane sign-off, first full run
   * - top
     - 14,000 cells and the SRAM
     - about 39,000 cells (38,645 synthesized)
     - Top sign-off, first routed pass
   * - die
     - about 315 x 473 um
     - 482.112 x 723.060 um, 0.3486 mm2
     - Top floorplan for routing

The lane's output buffer (12 x 320 flops) and the sixteen broadcast
registers (16 x 230 flops) are part of these counts, and the two broadcast
copies add 2 x 238 flops to the top. In the lane the output
buffer and its read multiplexer take about a third of the cells, and the 96
sample tests a cycle, the depth corners and the two passes over the block
most of the rest (run record *First synthesis of both levels*).

``SAMPLE_TESTS`` stays at 32. The only smaller value in range, 16, doubles
the edge-test cycles of a tile from two to four, which halves the tile
rate, and it moves the first result of a triangle two cycles later. The
worst latency measured by the bench is 16 cycles (the table of runs, section
Function runs), and it would then be 18 against the limit of 16.
