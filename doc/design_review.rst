Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below is a case that failed on the
plan as first written. The table gives its severity, the fix that the design
carries, the test or run that covers it, and its state in this repository.
Later findings are added at the end under the same rules.

Findings of the first review
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 25 17 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - R1
     - A walker that spends a cycle on every owned tile failing the corner
       test runs at about 1.45 times the issue time on the triangle
       (4095,0), (4095,2047), (0,2047) for engine 0, and its first result
       leaves about 139 cycles after acceptance.
     - serious
     - Each row's span is found by testing eight owned tiles a cycle and
       jumping to the first that passes, and the walker leaves the row at
       the end of the span. The box's first owned tile is always issued. A tile
       queue of at least four entries sits before issue.
     - bench runs ``full`` (engine 0) and ``walk`` (engine 3) with that
       triangle, its mirror image and (1024,0), (1024,1024), (0,1024), and
       run ``latency`` with each alone
     - closed, with ``full`` at 1.0067, ``walk`` at 1.0062 and latency 16
   * - R2
     - A triangle accepted into the prep queue during a long walk waits for
       the whole walk, so its first result leaves hundreds of cycles after
       acceptance.
     - serious
     - ``setup_ready`` accepts a triangle only when its first tile will
       issue on time (see R15).
     - every run reports ``latency_cycles``, and run ``latency`` sends a
       small triangle right behind a large one
     - closed, with a worst latency of 16, the limit, in every run since the
       broadcast copy of R20 (15, and 16 in ``malformed`` and
       ``stall_one``, before)
   * - R3
     - The latency table left out the slot of the triangle beat and a rate
       bubble on the first tile, which give 14 cycles, not 12.
     - minor
     - Budget restated as 14 of 16 cycles.
     - run ``latency``, first tile with a rate change
     - closed, run ``latency`` passes
   * - R4
     - Rounding the maximum depth up by a shift overflows. Every corner
       from 0xFFFF01 up gave the range [0xFFFF, 0x0000], and the minimum of
       0x800000 came out above the true depth.
     - serious
     - The clamped 24-bit value is rescaled as a unorm with exact floor and
       ceiling (interface specification, section Depth range).
     - run ``depth`` with planes at 0xFFFFFF, 0xFFFF01 and 0x800000 and one
       clamped at both ends, and the model self-test
     - closed, run ``depth`` and the model self-test pass
   * - R5
     - Three one-tile triangles back to back in one block. The third
       triangle beat lands in the first triangle's buffer while that
       triangle's tile still reads its slopes.
     - serious
     - Each tile carries its later stages' triangle fields, and the lane
       reads the triangle fields only in the cycle after a tile's beat, so
       the next triangle beat can never overwrite fields that a tile still
       needs. Issue keeps a stricter rule of its own (no triangle beat within
       three cycles of a tile of the triangle two beats earlier).
     - run ``latency``, three one-tile triangles in one block
     - closed, run ``latency`` passes
   * - R6
     - With the rate-table address one tile ahead, a walker hold re-reads
       the next address, and a stall at u = 15 gives that tile the rate of
       u = 31. With the enable low the macro's model reads X.
     - serious
     - The table is read once for each walked tile, with the address and
       enable taken from the walker's output register, and the word is used
       in the next cycle by a stage that never stalls. A held walker issues
       no read, so no tile can take the word of another address or of a
       cycle with the enable low.
     - run ``config`` (table words changing across word boundaries, with
       credit stalls), and gate simulation (not run yet)
     - closed in RTL simulation, gate simulation not run
   * - R7
     - The kit's macro model ORs a write into the old word, so a 1x2 written
       over 4x4 reads 1011 in simulation.
     - serious
     - The bench and gate simulation use the project's overwriting model of
       ``fakeram_256x64``.
     - run ``config`` rewrites table words
     - closed in RTL simulation, gate simulation not run
   * - R8
     - Reset does not define the rate table, so a draw that reads it before
       writing gives different beat counts in different simulations.
     - minor
     - The specification says reset keeps the table, and every run writes
       the table before it uses a combiner other than keep.
     - case generator, and gate simulation from random and all-ones starts
       (not run yet)
     - open
   * - R9
     - Moving ``SAMPLE_TESTS`` to 16 doubles the cycles a tile against the
       locked throughput goal.
     - serious
     - ``SAMPLE_TESTS`` stays at 32, and the first synthesis count is
       reported before any change.
     - first synthesis of ``rast_lane``, and ``tile_rate_ratio`` from
       ``full``
     - closed, ``SAMPLE_TESTS`` = 32 and the count of the lane (81,668
       cells, then 70,233) recorded in runs/
   * - R10
     - ``rst_n`` low for one cycle lets the top leave reset before the
       lanes, so a late credit overfills the output buffer of a lane. The
       attribute bus drops the first transfer after reset and passes one
       made during it.
     - serious
     - Reset lasts at least four cycles. The credit counters are held and
       credit returns ignored until the reset of the lanes ends, the lanes
       send no beat or credit in reset, and the attribute valids are
       cleared by ``rst_n`` itself.
     - run ``reset``
     - closed, run ``reset`` passes
   * - R11
     - In scan shift, gates with their test enable high pass no edge in
       static timing, so no shift hold is repaired. A top-to-lane chain
       join misses FF hold by about 36 ps.
     - serious
     - A lock-up latch on each top-to-lane join, and the flow times
       ``scan_shift`` with ``scan_en`` free.
     - ``signoff`` timing in ``scan_shift`` at FF, flat timing and the scan
       shift simulation
     - open. The latches are in the stitched top and the scan shift
       simulation passes through all 32 chains. The tree of the top is not
       yet usable, so shift hold at the joins is not measured.
   * - R12
     - One broadcast register bank per lane column makes lanes outside the
       box see their input pins switch.
     - serious
     - One broadcast register per lane at its west edge, loaded only for
       that lane.
     - runs ``full``, ``idle`` and ``partial`` with the toggle check
       (scripts/lane_toggles.py)
     - closed in RTL simulation. Every lane of run ``partial`` is inside
       some box, so the check holds each lane still while it is quiet
       (no toggle in 1,324 quiet cycles of each lane), and no lane or
       broadcast register toggles while quiet in any of the three runs
       (run record *Toggle check over the three workloads*)
   * - R13
     - A 5,000 um2 lane cannot hold the logic at 58% utilization.
     - minor
     - The lane outline is set from its first synthesis.
     - first synthesis of ``rast_lane``
     - closed, the outline follows the synthesis of the lane
       (92.4 x 157.7 um)
   * - R14
     - The M6 budget over the last lane of a row left out the straps of the
       top, which bring the load to 78% of the free tracks.
     - minor
     - Lanes at least 100 um tall and sparse M6 straps over the lanes keep
       the load at or below 75%.
     - M6 congestion over column 3 in the top's global route (not run yet)
     - open. The grid of the top leaves 973 wires on 42.6% of the free M6
       tracks over the last lane of each row. Global route not run.

Findings of the second review
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 25 17 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - R15
     - The plan's acceptance rule looks only at the walker. When the walker
       has outrun issue, four tiles sit in the queue as it finishes. A
       triangle accepted with three cycles of walk left waits 8 to 12 issue
       cycles behind them, and its first result leaves 17 to 21 cycles
       after acceptance.
     - serious
     - ``setup_ready`` counts every issue cycle still ahead of a new
       triangle (walk not finished, walked tiles not issued, their rate
       bubbles, pending table writes) and accepts only when the first tile
       still meets the latency limit.
     - run ``latency``, with a large triangle with a full queue and a rate
       change at every tile, then a small triangle right behind it
     - closed, run ``latency`` passes at 16 cycles (15 before the
       broadcast copy of R20) and failed at 24 on a copy with the plan's
       first rule
   * - R16
     - Clock gates whose enables are low at power-up stay shut during
       reset, so registers behind them with a synchronous reset never see
       an edge. A lane whose output buffer pointers start at 3 and 7 sends
       the wrong entry after reset. Two-state simulation starts them at 0
       and hides it.
     - serious
     - Every gate of a register that is reset is open while the registered
       reset is active, in the lanes and the top. The attribute data gates,
       whose registers have no reset, are unchanged.
     - four-state simulation from unknown register contents (Icarus), and
       gate simulation from random starts (``signoff`` gatesim, not run
       yet)
     - closed, scripts/check_reset_gates.py proves it at both levels and
       fails on a copy without the reset term
   * - R17
     - Each top scan chain ends in a lane, whose ``scan_out`` pin drives a
       wire of 300 to 700 um to the top's ``scan_out`` port on the east
       edge. In func mode that output keeps its 400 ps budget, and after
       the top's tree it misses by up to 598 ps.
     - moderate
     - The scan outputs are placed in their lane's row on the east edge
       among the packer outputs, with the port buffer beside the pin, and
       their wires run unbuffered on M6 as the packer outputs do. After
       the tree they miss by 88.9 ps at placement parasitics, about as
       much as the packer outputs of the same lanes. The second routed
       pass gave the packer outputs repeaters but not the scan outputs,
       whose port buffers now see the worst slew (1.183 ns) and which
       miss by up to 179.0 ps. They are to join the repeaters.
     - top after its tree (runs/2026-12-20-top-route.rst), and the second
       routed pass (runs/2026-12-21-top-second-route.rst)
     - open
   * - R18
     - Over the lanes only M6 runs east for the top, and the plan routes
       the 5,120 packer outputs there together with the broadcast
       branches. The west region, 28.6 um wide, holds the top's logic,
       its input buffers and the hold buffers of its tree. The top's
       global route overflows in both places (310,269).
     - serious
     - The west region is built 60.48 um wide (die 482.1 x 723.1 um).
       The packer and scan outputs of each row are interleaved on the east
       edge in the order of the lane pins and spread over the row, and the
       global route of the top holds back no M6 capacity over the lanes.
       The overflow of one pass was 121,460 with the wider region and then
       24,585.
       The rest lay on one line, the top edge of the walker's band, which
       3,225 nets cross within the west region against about 2,700
       vertical tracks. With a tenth of M5 and M7 held back instead of a
       quarter, the top's global route ends with an overflow of 6.
     - top global route (runs/2026-12-20-top-route.rst,
       runs/2026-12-21-top-first-route.rst)
     - open
   * - R19
     - A lane's packer outputs are driven by BUFx3 cells in the lane and
       run unbuffered on M6 for up to 330 um to the east edge. After the
       top's tree, with global-route parasitics, the port buffers see up
       to 1,269 ps of slew and the packer outputs miss by up to 347 ps,
       on a global route that still overflows.
     - serious
     - open. Repeaters for the outputs of the two west columns in the
       channels between lanes, or stronger drivers in the lane sized for
       the top's wire, with the global route relieved first (R18). On the
       routed top, sign-off finds 2,464 pins over the slew limit (worst
       1.712 ns) and output setup at -325.0 ps. A trial build with a
       repeater in each channel crossed (3,852 BUFx4) took the tree-stage
       WNS from -163.0 to -104.7 ps, but crowded the channel between the
       third and fourth columns where the repeaters stood at their lane
       pins' height (global-route overflow 258). They are to be spread
       over the row. In the second routed pass they stand on the line to
       their port buffers (overflow 36), and 448 packer outputs fail instead
       of 864, the worst by 251.3 ps instead of 360.2 ps. Stronger
       repeaters or one more in the east channel are next.
     - top after its tree (runs/2026-12-20-top-route.rst), and top routed
       (runs/2026-12-21-top-first-route.rst,
       runs/2026-12-21-top-second-route.rst)
     - open
   * - R20
     - With the broadcast registers clocked with their lanes, the path
       from the issue register in the west region to the broadcast
       register of the farthest lane (about 420 um) misses by 110 ps after
       the tree. On the register tap it had been hidden by a capture clock
       up to 110 ps late, which failed hold instead. On the routed and
       extracted top the broadcast registers miss by up to 190.9 ps
       (162 endpoints), and by 237.3 ps (183) in the second pass, about
       1,060 ps of data path through some 25 buffers at SS, where they
       also held the ECO trial's worst path.
     - serious
     - A copy of the issue register for each half of the array,
       ``g_bcast_copy[0].u_copy`` for lanes 0 to 7 (rows 0 and 1) and
       ``g_bcast_copy[1].u_copy`` for lanes 8 to 15 (rows 2 and 3), in the
       channel between the second and third columns. It takes the beat and
       its lanes' valids a cycle after the issue register, and the broadcast
       registers and the lanes' wake take them from it, so that no wire is
       much longer than about 450 um, where the path was up to about 750 um.
       A copy per row would not shorten the longest wire, which the spread
       of the columns sets, and would double the copies' 476 flops and the
       broadcast wires that leave the west region. The stage takes the last
       free cycle of latency, so the issue work limit falls from 8 to 7. The
       worst latency over all bench runs is 16 before and after. Before,
       runs ``malformed`` and ``stall_one`` and the new ``latency`` case
       reached 16 and the others 15, and after, every run gives 16. ``full``
       takes 8,766 cycles instead of 8,761 (ratio 1.0067 instead of 1.0061)
       and ``walk`` 1.0062 instead of 1.0056. The credit loop grows by a
       cycle, which the 12 credits still cover.
     - top after its tree (runs/2026-12-20-top-route.rst), top routed
       (runs/2026-12-21-top-first-route.rst), every bench run, run
       ``latency`` with a triangle taken at the work limit and a rate
       bubble (17 cycles with the copy and the old limit),
       runs/2026-12-21-broadcast-copy.rst
     - open. The RTL and bench pass, and the floorplan fence of the
       copies, their clock taps (R27, R28) and a routed top are still to
       come.
   * - R21
     - The top's tree balances the lanes' registers to its own on an
       estimate of its clock wires. The mean offset came out at -20.3 ps
       (SS) with the wires at M6's resistance, at about +85 ps on one
       lane with the global router's estimate, and at -6.7 ps (SS) and
       +34.2 ps (FF) on the extracted layout. The sixteen lane clock pins
       there spread over 77 ps at SS (421.8 to 498.7 ps, lane 15 the
       latest) and 53 ps at FF, which the lane's own 53.9 ps of skew
       joins at the 100 ps skew limit.
     - serious
     - open. The branches of the H-tree and the delay buffers of the
       register tap are to be balanced on the extracted layout as an ECO
       step
       (scripts/clock_offsets.tcl measures the offset).
     - top routed (runs/2026-12-21-top-first-route.rst)
     - open
   * - R22
     - Before the top's tree the lane clock pins were set early by the
       lane's insertion, while the timer, with an ideal clock, already
       takes the registers of a macro to the ideal edge. It subtracts the
       view's clock tree path (286.9 ps at SS) from the lane's
       clock-to-output arcs and from the capture edge of its checks. The
       insertion was counted twice, so at placement every path out of a
       lane read 319.5 ps early and every path into a lane as much late.
       Placement repair then worked on lane inputs that did not fail and
       saw no miss on the packer outputs, which missed by 325 ps once
       routed (R19).
     - serious
     - No latency is set on the lane clock pins before the tree. The top
       placed with the packer repeaters of R19 has a worst slack of
       -22.6 ps at SS, on a scan input that stitching replaces, and every
       functional path meets.
     - top placement (runs/2026-12-21-top-second-route.rst)
     - closed
   * - R23
     - The top's supply grid drops 7.30% on VDD and 7.59% on VSS (limit 2%,
       now 2.5%) at the lanes, 37.7 to 51.1 mV at the centre of every lane.
       Each lane draws about 26.6 mA through its M5 supply pins, which reach
       the top only where they cross its M6 straps (0.288 um every 10.8 um),
       and above them the M7 (0.544 um every 21.6 um), M8 (1.6 um every
       25 um) and M9 straps (1.6 um every 50 um) are narrow for the sheet
       resistance of these layers.
     - serious
     - open. A denser upper grid, whose variants were solved with the loads
       of the lanes alone on VDD and the same 50 um feed points (table
       below). The denser M6 takes about 700 of the 2,463 tracks of each
       lane row from the packer outputs (R18), and the wider M7 a share of
       the vertical tracks of the west region, so the grid needs another
       global route. The grid built for the third pass is an instance grid
       over each lane with M6 0.288 um every 5.4 um and M7 2.0 um every
       10.8 um in place of the straps of the top there, and M8 and M9 2.0 um
       wide every 12.5 and 25 um. The west region keeps its sparse M6 and
       M7. The locked share of the top is now 2.5%.
     - top sign-off (runs/2026-12-21-top-signoff.rst), and the grid
       variants and the third pass (runs/2026-12-21-top-third-pass.rst)
     - open, the drop of sign-off on a routed third pass
   * - R24
     - On the second routed pass the walker's value step, met at placement,
       missed by 357 ps. Nets near the top edge of the walker's band were
       routed at three to nine times their pins' half-perimeter (14.7 um to
       138.5 um on the step's second net, mostly M2 and M4), since the
       vertical tracks across that edge are full, and a 44 um scan wire,
       added by stitching after placement, loaded the step's first register.
       The attribute bus took 257 of the 3,225 nets that cross the edge,
       and its two bands split the input and issue parts of the west
       region in two.
     - serious
     - The attribute stages move to the south and north margins above the
       west lane column, beside their pins, and the bus runs north over
       that column on M7 with a repeater beside each stage 1 flop and in
       each channel between lane rows, so it no longer crosses the west
       region. The top repairs its placement to a 40 ps margin and, with
       threshold swaps and sizing, to 60 ps after the tree and again at
       the global route.
     - third routed pass (runs/2026-12-21-top-third-pass.rst)
     - open

.. list-table:: Static drop on VDD of the R23 grid variants
   :header-rows: 1

   * - Upper grid
     - Drop
   * - as built when found
     - 7.13% (7.30% with the cells of the top too)
   * - M8 2.0 um every 12.5 um and M9 2.0 um every 25 um
     - 4.60%
   * - the same with M7 1.088 um every 10.8 um
     - 3.58%
   * - the same with M6 0.576 um every 10.8 um
     - 3.28%
   * - the same with M6 0.576 um every 5.4 um
     - 2.17%
   * - the last with M7 2.0 um every 10.8 um
     - 1.85%
   * - grid built for the third pass
     - 1.51%
   * - grid built for the third pass with 0.576 um M6 straps
     - 1.44%, for 348 instead of 180 blocked M6 tracks over a row

Findings of the review of the broadcast copy
--------------------------------------------

The broadcast copy of R20 changes the pipeline, so it was reviewed in the
same way, by reviewers given the requirements, the interface specification,
the plan and the change. No functional error was found. Rows R27 and R28
are physical and are taken up by the flow when the top is laid out with the
copies.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 25 17 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - R25
     - With no rate changes the issue work is two cycles for each queued
       tile, so a limit of 7 takes the next triangle with three tiles
       queued, not four. A queue of six 1x1 tiles issues at the odd edges
       from 1 to 11. With a limit of 8 the next triangle is accepted at edge
       5 and its first tile issues at 13, with no gap. With a limit of 7 it
       is accepted at edge 7 and issues at 15, so two issue cycles are lost
       at every triangle boundary. For the loss alone to stay within the
       1.02 rate goal, a triangle needs at least 50 tiles in one engine.
     - moderate
     - None. The runs of the goal meet it with room, since ``full`` takes
       8,766 cycles (ratio 1.0067) and ``walk`` 1.0062, of which the two
       boundaries cost 4 cycles. Counting one more cycle of work while a
       tile was issued in the cycle before, with a limit of 8, was built and
       measured. It takes back one of the two cycles (8,764 cycles, 1.0064,
       ``walk`` 1.0059) with the worst latency still 16, too little for a
       rule that would depend on issue timing as well as on the queue's
       counts. A limit of 8 alone gives 8,762 cycles and a latency of 17.
     - runs ``full`` and ``walk`` (tile rate ratio), run ``latency``
       (runs/2026-12-21-broadcast-copy.rst)
     - closed, the limit stays 7, with latency 16 and ``full`` 1.0067
       before and after
   * - R26
     - Each copy's gate enable was the OR of the eight ``issue_valid``
       flops of its half, which sit in the west region 315 to 400 um
       away, into a gate whose clock pin is early by the insertion delay
       of its 230 gated flops. Gate enables that arrive late are a known
       risk of the requirements.
     - moderate
     - ``rast_issue`` registers one bit for each half,
       ``issue_any_valid``, the OR of that half's next lane valids, and the
       copy's gate takes that bit alone.
     - every bench run, through the results of the lanes, and timing on
       the first top laid out with the copies
     - closed in RTL, timing open with R20
   * - R27
     - The plan gives the copies no clock or scan plan. It does not say
       which branch of the tree clocks them, or which scan chains hold
       their flops.
     - not rated
     - Each copy hung on the H-tree branch of its half through a chain of
       delay buffers, as the broadcast registers do, and the flow states
       the copies' scan slices. On a tap of its own beside a broadcast
       strip, the scan hops and data paths between the copy and that strip
       missed hold on the derate of the two taps' unshared clock paths, and
       hold repair put about 900 buffer chains beside them (fifth pass).
       Since the sixth pass each copy stands in the strip of lane 5 or 9
       and hangs on that strip's tap.
     - top clock tree and scan check with the copies
     - open, taken up by the flow
   * - R28
     - With copy 0 near the middle of row 1 and copy 1 near the channel
       between rows 2 and 3, one channel carries the broadcast buses of
       both copies.
     - not rated
     - Copy 1 is placed in row 2, mirroring copy 0 in row 1, so that no
       channel carries two broadcast buses. Each copy's strip spans its
       row's height (fifth pass); on 80 um of it the global route had
       overflowed around copy 1. Over the row the overflow spread along
       both strips and did not fall (2,029 after ten rounds, against
       1,633). A global route of the fifth pass's stitched database ended
       at 379, so the overflow came from the tree stage's hold buffers
       between each copy and its neighbouring strip (R27). Since the sixth
       pass the copies stand in the second column's channel, which holds
       no packer repeaters, inside the strips of lanes 5 and 9.
     - top floorplan and global route with the copies
       (runs/2026-12-21-top-fifth-pass.rst,
       runs/2026-12-22-top-sixth-pass.rst)
     - open, taken up by the flow
   * - R29
     - Latency and the credit loop have no margin. The credit round trip
       is 11 cycles against 12 credits at one beat a cycle, so one more
       cycle in the loop makes 1x1 tiles wait for credits with the packer
       always ready, and no test looks for such a wait.
     - minor
     - The plan states that the credit return stays one register in the
       lane and one in the issue unit, or that ``LANE_BUFFER_BEATS`` goes
       to 13. Run ``latency`` ends with a band of 40 tiles at 1x1 whose
       beats must leave every lane on consecutive cycles.
     - run ``latency``, which fails with one more cycle of credit return (80
       beats in 86 cycles) and with 11 credits, passes with one more cycle
       and 13 credits
     - closed, with a lowest credit count of 1 beat on ``full`` and no
       tile waiting
   * - R30
     - The comment on ``ISSUE_WORK_LIMIT`` in ``rast_pkg`` said that each
       issue cycle ahead of a new triangle delays its first result. Seven
       are hidden by the new triangle's own input, preparation and walk,
       and only an eighth delays it, to edge 17.
     - minor
     - Comment reworded.
     - none
     - closed
   * - R31
     - The interface specification counted two cycles for each tile and
       one for each rate change, while the RTL and the plan also count one
       for each triangle beat waiting. It gave no limit and did not say
       that the count is taken a cycle before the registered
       ``setup_ready``.
     - minor
     - The interface specification gives the three terms, the limit of 7
       and the cycle in which the count is taken.
     - run ``latency``
     - closed
   * - R32
     - The change named no directed test for a triangle taken at work 7
       (three tiles and a rate change, a tile issued in the cycle in which
       the ready is computed, a rate change on its own first tile), for one
       held back at work 8, or for a reset in mid-traffic while a beat is
       in a copy.
     - minor
     - Run ``latency`` names its two cases behind a large triangle, one
       held back at work 8 and one taken at work 7, each with a rate
       bubble on its first tile and a first result at cycle 16. Run
       ``reset`` ends segment A with a band of 21 tiles at 1x1, so that
       tiles wait in the queue and both copies hold a beat for all sixteen
       lanes when the reset takes effect.
     - run ``latency`` fails at 17 with a limit of 8 (work 8 case) and
       with a triangle beat that waits for the tile spacing (work 7 case).
       Run ``reset`` fails with the tile queue or the outstanding count
       out of reset, which it passed before. No fault of the copy alone
       shows at the ports, because the broadcast registers and the lanes
       stay in reset longer than the copy holds a beat.
     - closed
