Runs
====

Every run that decided something, newest last. Slack is at SS with 5%
derates and 30 ps setup uncertainty. Up to placement the clock is ideal and
hold is at SS; from the clock tree on the clock is propagated and hold is at
FF. Parasitics are estimated up to global routing and extracted after
detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - first RTL, flow synthesis
     - lane
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 9,412 cells, 81,668 cells
     - 2026-12-19-first-synthesis
   * - first RTL, placement
     - lane
     - placement
     - -274.5
     - -86,242
     - 30.5
     - --
     - --
     - 10,742
     - 2026-12-19-lane-timing
   * - first RTL, placement, final lane constraints
     - lane
     - placement
     - -196.3
     - -50,290
     - 30.5
     - --
     - --
     - 10,742
     - 2026-12-19-lane-timing
   * - restructured lane RTL
     - lane
     - placement
     - +48.2
     - 0
     - 29.9
     - --
     - --
     - 8,917
     - 2026-12-19-lane-timing
   * - restructured lane RTL, outline set again (92.4 x 157.7 um)
     - lane
     - placement
     - +43.1
     - 0
     - 17.7
     - --
     - --
     - 8,934 (63% of the core)
     - 2026-12-19-lane-timing
   * - first top RTL, flow synthesis
     - top
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 57,843 cells
     - 2026-12-19-first-synthesis
   * - restructured top RTL
     - top
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 6,639 cells' area, 38,720 cells
     - 2026-12-19-first-synthesis
   * - restructured top RTL
     - top
     - placement
     - -378.2
     - -179,265
     - 10.2
     - --
     - --
     - 244,326 (die 451.9 x 677.7 um)
     - 2026-12-19-top-placement
   * - Kogge-Stone lane, chains by place
     - lane
     - global route
     - -2.2
     - -19
     - 9.2
     - 0
     - --
     - 2,880 hold buffers
     - 2026-12-20-lane-route
   * - Han-Carlson lane
     - lane
     - placement
     - +41.3
     - 0
     - 11.7
     - --
     - --
     - 8,120 (57% of the core)
     - 2026-12-20-lane-adders
   * - Han-Carlson lane, chains by place
     - lane
     - clock tree
     - +0.6
     - 0
     - 9.2
     - --
     - --
     - 8,721 (62%), 6,719 hold buffers
     - 2026-12-20-lane-route
   * - chains by clock gate
     - lane
     - clock tree
     - -0.4
     - -0.4
     - 10.0
     - --
     - --
     - 8,328 (59%), 1,309 hold buffers
     - 2026-12-20-lane-route
   * - chains by clock gate
     - lane
     - global route
     - -10.4
     - -43
     - 6.5
     - 0
     - --
     - 8,328
     - 2026-12-20-lane-route
   * - chains by clock gate, extracted
     - lane
     - detailed route
     - -22.5
     - -649
     - -17.0
     - 0
     - 0
     - 8,341 (59%)
     - 2026-12-20-lane-route
   * - reset and strap registers, flatter pick, lane views after its tree
     - top
     - placement
     - -612.3
     - -380,564
     - 10.2
     - --
     - --
     - --
     - 2026-12-20-top-backend
   * - full sign-off run
     - lane
     - GDS
     - -26.7
     - -491
     - -5.3
     - 0
     - 0 (router); DRC pass
     - 8,341 (59%)
     - 2026-12-20-lane-signoff

   * - walker in a band, west region split by unit, placed-lane views
     - top
     - placement
     - -99.3
     - -21,044
     - 10.2
     - --
     - --
     - 80% of the die with the lanes
     - 2026-12-20-top-walker-band
   * - the same on the lane's views after its tree
     - top
     - placement
     - -105.8
     - -25,351
     - 10.2
     - --
     - --
     - 244,697 with the lanes
     - 2026-12-20-top-walker-band
   * - leaves of 14 sinks, margins 25 ps setup and 20 ps hold after the tree
     - lane
     - GDS
     - +13.6
     - 0
     - +14.3
     - 0
     - 0 (router)
     - 8,730 (62.2%)
     - 2026-12-20-lane-reroute
   * - full sign-off run, SIGNOFF PASS
     - lane
     - GDS
     - +13.6
     - 0
     - +3.8
     - 0
     - 0; DRC pass
     - 8,730 (62.2%)
     - 2026-12-20-lane-reroute
   * - own trunk, H-tree to the lane pins, delay-balanced taps
     - top
     - clock tree
     - -581.3
     - -105,934
     - +4.2
     - --
     - --
     - 245,574 with the lanes
     - 2026-12-20-top-clock
   * - first global route
     - top
     - global route, stopped
     - --
     - --
     - --
     - not converged after 8 of 100 rounds
     - --
     - --
     - 2026-12-20-top-clock
   * - tree without the wider rule, global route once with congestion allowed
     - top
     - global route
     - --
     - --
     - --
     - 310,269 (west region and over the east lanes)
     - --
     - --
     - 2026-12-20-top-clock
   * - west region 60.48 um, packer pins interleaved
     - top
     - placement
     - -142.9
     - -3,604
     - +10.2
     - --
     - --
     - 241,507 with the lanes
     - 2026-12-20-top-route
   * - the same, global route once with congestion allowed
     - top
     - global route
     - --
     - --
     - --
     - 121,460
     - --
     - --
     - 2026-12-20-top-route
   * - broadcast registers on their lanes' branches, scan output buffers at their pins
     - top
     - clock tree
     - -143.2
     - -28,002
     - +2.5
     - --
     - --
     - --
     - 2026-12-20-top-route
   * - the same, global route once with no M6 held back
     - top
     - global route
     - --
     - --
     - --
     - 24,266
     - --
     - --
     - 2026-12-20-top-route
   * - lane clock pins early by the lane's insertion before the tree
     - top
     - placement
     - -212.0 (lane inputs only)
     - -2,043
     - -28.9
     - --
     - --
     - 244,367 with the lanes
     - 2026-12-20-top-route
   * - the same, tree
     - top
     - clock tree
     - -163.0
     - -29,983
     - +2.5
     - --
     - --
     - 245,082 with the lanes
     - 2026-12-20-top-route
   * - the same, the flow's global route with overflow rounds
     - top
     - global route, stopped
     - -346.6 (one pass, before repair)
     - -69,476
     - -75.3
     - 749 after 10 rounds, 1,113 after 20; not converged
     - --
     - --
     - 2026-12-20-top-route
   * - a tenth of M5 and M7 held back, 15 rounds, repair without hold
     - top
     - global route
     - -557.7
     - -175,022
     - -123.8
     - 6 (243 after 10 rounds)
     - --
     - --
     - 2026-12-21-top-first-route
   * - the same, detailed route, final database (extracted, one corner a
       session)
     - top
     - final
     - -360.2
     - -198,351
     - -61.6
     - --
     - 0 (router)
     - 245,160 with the lanes
     - 2026-12-21-top-first-route
   * - lane pins early by the slow insertion alone, repeaters on the west
       columns' packer outputs (separate build)
     - top
     - clock tree
     - -104.7
     - -24,824
     - +3.4
     - --
     - --
     - --
     - 2026-12-21-top-first-route
   * - first pass, full sign-off (SS setup, FF hold, extracted)
     - top
     - sign-off
     - -332.6
     - -115,000
     - -61.6
     - --
     - 0 (deck, 716 windows)
     - 348,596 die
     - 2026-12-21-top-signoff
   * - no latency on the lane pins before the tree, packer repeaters on
       the line to their port buffers
     - top
     - placement
     - -22.6
     - -23
     - +10.2
     - --
     - --
     - 244,757 with the lanes
     - 2026-12-21-top-second-route
   * - the same
     - top
     - clock tree
     - -104.7
     - -28,313
     - +3.4
     - --
     - --
     - --
     - 2026-12-21-top-second-route
   * - the same
     - top
     - global route
     - -508.4
     - -141,701
     - -100.9
     - 36
     - --
     - --
     - 2026-12-21-top-second-route
   * - the same, detailed route, final database (extracted, SS)
     - top
     - final
     - -357.0
     - -126,834
     - -67.6
     - --
     - 0 (router)
     - --
     - 2026-12-21-top-second-route
   * - the same, sign-off slack, electrical, clocks (SS setup, FF hold)
     - top
     - sign-off (part)
     - -357.0
     - -120,000
     - -72.0
     - --
     - --
     - --
     - 2026-12-21-top-second-route
   * - the same, ECO with setup sizing (trial, not kept)
     - top
     - ECO
     - -266.8
     - -94,118
     - -72.0
     - --
     - --
     - --
     - 2026-12-21-top-second-route
   * - third pass: lane-only dense grid, attribute stages in the margins, scan output repeaters, leaf delay chains
     - top
     - clock tree
     - -237.5
     - -20,400
     - +11.2
     - --
     - --
     - --
     - 2026-12-21-top-third-pass
   * - the same
     - top
     - global route (before repair, stopped)
     - -530.0
     - --
     - -219.4
     - 445
     - --
     - --
     - 2026-12-21-top-third-pass
   * - third pass with the broadcast copy stage and signal wires estimated on M5
     - top
     - clock tree
     - -114.7
     - -6,560
     - -45.3
     - --
     - --
     - --
     - 2026-12-21-top-third-pass
   * - fourth pass: clock gates split to 16 registers, delay chains in front of gates, scan wires buffered, lane views after its tree
     - top
     - clock tree
     - -85.1
     - -12,834
     - -56.9
     - --
     - --
     - --
     - 2026-12-21-top-fourth-pass
   * - the same (mean as target)
     - top
     - global route (before repair, stopped)
     - -540.4
     - --
     - -179.7
     - 1,304
     - --
     - --
     - 2026-12-21-top-fourth-pass
   * - the same, registers brought to 95% of arrivals instead of the mean
     - top
     - clock tree
     - -127.6
     - -11,770
     - -0.7
     - --
     - --
     - --
     - 2026-12-21-top-fourth-pass
   * - the same on the routed lane's views
     - top
     - clock tree
     - -127.8
     - -11,364
     - +0.3
     - --
     - --
     - --
     - 2026-12-21-top-fourth-pass
   * - lane rebuilt from its RTL on a new machine, full sign-off run
     - lane
     - GDS
     - +13.6
     - 0
     - +3.8
     - 0
     - 0 (router); DRC pass
     - 14,577 die
     - 2026-12-21-lane-rebuild
   * - fifth pass trial: walker's tap, gates driving their registers, useful skew, on the fourth pass's stitched database
     - top
     - clock tree
     - -85.6
     - -778
     - -139.8
     - --
     - --
     - --
     - 2026-12-21-top-fifth-pass
   * - fifth pass: the same with taps for the attribute stages, copy strips over their rows, useful skew on constraints read with the tree
     - top
     - placement
     - +27.0
     - 0
     - +10.2 (SS)
     - --
     - --
     - --
     - 2026-12-21-top-fifth-pass
   * - the same
     - top
     - clock tree
     - -101.4
     - -4,513
     - -4.8
     - --
     - --
     - --
     - 2026-12-21-top-fifth-pass
   * - the same
     - top
     - global route, stopped in round 11 before repair
     - --
     - --
     - --
     - 2,029 over 1,677 cells after round 10 (fourth pass 1,633 over 1,336)
     - --
     - --
     - 2026-12-21-top-fifth-pass
   * - sixth pass: copies in the second column's strips on their taps, reset line, SLVT on paths under the margin after the tree
     - top
     - placement
     - +26.9
     - 0
     - +10.3 (SS)
     - --
     - --
     - --
     - 2026-12-22-top-sixth-pass
   * - the same
     - top
     - clock tree
     - -13.1
     - -54
     - -53.6
     - --
     - --
     - 6.1% SLVT
     - 2026-12-22-top-sixth-pass
   * - the same
     - top
     - global route, before its repair
     - -452.6
     - --
     - -143.3
     - 365 after 15 rounds, 211 of it at row 0's packer repeaters
     - --
     - --
     - 2026-12-22-top-sixth-pass
   * - seventh pass: reset register beside its line on its strip's tap, the top's own global-route stage with timing options and SLVT swaps
     - top
     - placement
     - +25.5
     - 0
     - +10.3 (SS)
     - --
     - --
     - --
     - 2026-12-22-top-seventh-pass
   * - the same
     - top
     - clock tree
     - -74.7
     - -154
     - -4.0
     - --
     - --
     - 4.6% SLVT
     - 2026-12-22-top-seventh-pass
   * - the same
     - top
     - global route, after SLVT swaps
     - -157.6
     - --
     - -23.1
     - 348 after 10 rounds, 171 cells at the south end of the fourth column's channel
     - --
     - 9.4% SLVT
     - 2026-12-22-top-seventh-pass
   * - the same, global-route stage built again alone
     - top
     - global route, after SLVT swaps
     - -157.6
     - -48,989
     - -23.1
     - 348 after 10 rounds
     - --
     - 9.4% SLVT
     - 2026-12-22-top-seventh-pass
   * - trial: two rounds on the seventh pass's tree database, M2 and M4 capacity reduced by 0.8 in the channels between rows
     - top
     - global route, no swaps
     - -127.8 (as the stage: -119.8)
     - -24,048 (-26,201)
     - -20.0 (-20.6)
     - 2 rounds only
     - --
     - --
     - 2026-12-22-top-seventh-pass
   * - trial: ten rounds, M2 and M4 capacity reduced by 0.8 in the channels between rows
     - top
     - global route, no swaps
     - -233.7 (as the stage: -209.5)
     - -113,375 (-102,475)
     - -204.1 (-23.1)
     - 1,148 after 10 rounds (348)
     - --
     - --
     - 2026-12-22-top-seventh-pass
   * - trial: sizing without buffers on the rebuilt route, after its swaps
     - top
     - global route
     - -102.6
     - -23,235
     - -23.1
     - --
     - --
     - 2,296 cells resized
     - 2026-12-22-top-seventh-pass
   * - lane built again on a new machine (flow of ad487e5), signed off again
     - lane
     - sign-off
     - +13.6
     - 0
     - +3.8
     - --
     - clean
     - 14,577 die
     - 2026-12-22-top-eighth-pass
   * - trials: the eighth pass's stitched top on the lane's tree views, ten rounds, ideal clocks, without and with M2 cut by 0.8 in the row channels and margins
     - top
     - global route, no swaps
     - -163.8 / -192.7
     - -47,449 / -53,939
     - --
     - 65 / 427 (packer class -126.1 / -90.1 ps)
     - --
     - --
     - 2026-12-22-top-eighth-pass
   * - eighth pass: packer repeaters at their port's height from the channel beside the lane, rst_n below the SRAM, M2 cut in the row channels and margins
     - top
     - placement
     - +20.4
     - 0
     - +10.3 (SS)
     - --
     - --
     - --
     - 2026-12-22-top-eighth-pass
   * - the same
     - top
     - clock tree
     - -9.4
     - -142
     - +5.6
     - --
     - --
     - 9,149 hold buffers
     - 2026-12-22-top-eighth-pass
   * - the same
     - top
     - global route, before / after SLVT swaps
     - -253.5 / -172.5
     - -86,396 / -45,609
     - -94.6
     - 373 after 10 rounds
     - --
     - 10.5% SLVT
     - 2026-12-22-top-eighth-pass
   * - the same without the M2 cut (scratch copy of the stage)
     - top
     - global route, before swaps
     - -268.5
     - -120,588
     - -62.9
     - 94 after 10 rounds
     - --
     - --
     - 2026-12-22-top-eighth-pass
   * - trial: sizing in a session of its own on the eighth pass's route after its swaps
     - top
     - global route
     - -96.8
     - -18,499
     - -94.6
     - --
     - 269 overlaps (DPL-0033)
     - 1,008 cells resized
     - 2026-12-22-top-eighth-pass
   * - trial: the same sizing, legalized, then ten new rounds of the global route
     - top
     - global route
     - -199.7
     - -51,661
     - -45.3
     - 487 after 10 rounds
     - --
     - --
     - 2026-12-22-top-eighth-pass
   * - trial: threshold and pin swaps only on the eighth pass's route after its swaps
     - top
     - global route
     - -107.0
     - -16,139
     - --
     - --
     - --
     - 360 cells resized
     - 2026-12-22-top-eighth-pass
   * - eighth pass, detailed route (3,293 s, 8 threads), extracted, tree nets named after their buffers without parasitics
     - top
     - detailed route
     - -220.4
     - -60,125
     - -84.5
     - --
     - 0 violations, 0 antennas
     - --
     - 2026-12-23-top-eighth-route
   * - the same database, every net with its parasitics
     - top
     - detailed route
     - -315.5
     - -156,078
     - -130.5
     - --
     - 0 violations
     - --
     - 2026-12-23-top-eighth-route
   * - trial: the eighth pass's tree database, ten rounds of global route without the router's timing options
     - top
     - global route, before swaps
     - -332.5
     - -114,980
     - --
     - --
     - --
     - --
     - 2026-12-23-top-eighth-route
   * - first ECO run on the eighth pass's route (slew repair, no kept nets), extracted again with every net's parasitics
     - top
     - ECO
     - -842.4
     - -62,904
     - -107.8
     - --
     - 0 violations
     - 1,761 resized, 312 buffers, 364 delay cells
     - 2026-12-23-top-eighth-route
   * - ECO stage of the top (flow/rast_top/eco.tcl: long nets kept, no slew repair) on the eighth pass's route
     - top
     - ECO
     - -357.4
     - -112,427
     - -94.9
     - --
     - 0 violations
     - 4,355 resized, 1,749 delay cells
     - 2026-12-23-top-eighth-route
   * - packer, scan and attribute repeaters BUFx12f, built again from placement to the global route (commit c0c9602)
     - top
     - global route, after swaps
     - -159.5
     - -34,138
     - -103.7
     - 325 after 10 rounds
     - --
     - 12.7% SLVT
     - 2026-12-23-top-eighth-route
   * - eighth pass's final database, ``signoff run --only`` the layout, timing, power and supply checks (configuration of commit 2e0e005)
     - top
     - final
     - -294.7 (outputs; registers -178.2)
     - -44,240
     - -94.9
     - --
     - 0 violations
     - IR 2.10% VDD, 2.74% VSS; port skew 77.8 ps; 10.8% SLVT
     - 2026-12-23-top-ninth-route
   * - ninth pass (BUFx12f repeaters), detailed route (3,371 s, 8 threads), extracted by the ECO stage
     - top
     - detailed route
     - -198.3
     - -89,767
     - -158.3
     - --
     - 1 violation
     - --
     - 2026-12-23-top-ninth-route
   * - ninth pass, top ECO stage with scan-flop sizing, three runs, all stopped (GRT-0232 in the first; the hold batch's first pass unfinished after 42 and 15 minutes in the others)
     - top
     - ECO, before the route
     - -174.5 (own reading after sizing)
     - --
     - --
     - --
     - --
     - 401 scan flops x4, 2,659 resized
     - 2026-12-23-top-ninth-route
   * - lane with the depth maximum's sign after its carry judged with one more bit, rebuilt from an empty build folder and signed off (``signoff run``, 1,528 s)
     - lane
     - final
     - +10.2
     - 0
     - +2.6
     - --
     - 0 violations
     - 8,795 (cells), SIGNOFF PASS
     - 2026-12-23-depth-range-lane
   * - tenth run, the ninth pass's flow on the lane with the depth fix, global route after swaps
     - top
     - global route
     - -106.6
     - -21,228
     - -110.5
     - 480 after 10 rounds
     - --
     - 6.0% SLVT
     - 2026-12-23-top-tenth-route
   * - tenth run, detailed route (3,245 s, 8 threads), judged before its ECO by ``signoff run --only rtl,slack,clocks,electrical`` on 9_route.odb
     - top
     - detailed route
     - -199.8 (registers; outputs -30.8)
     - -35,120
     - -62.5
     - --
     - 1 violation
     - port skew 82.6 ps; 716 slew pins; rtl passes on a copy with the final stage's net names (7 points on random runs)
     - 2026-12-23-top-tenth-route
   * - tenth run, top ECO stage (5,481 s: setup repair, 373 hold delay cells at about 1.5 s each, 7,433 nets routed again) and final stage, flow extraction
     - top
     - final
     - -234.5
     - -13,769
     - -42.3
     - --
     - 1 violation
     - rtl and placement pass by ``signoff --only`` on the final database
     - 2026-12-23-top-tenth-route
   * - tenth run, final database and GDS, full ``signoff run`` (7,569 s, 8 jobs): SIGNOFF FAIL, 23 checks pass, routing fails, slack, clocks, electrical, ir and drc open
     - top
     - sign-off
     - -234.5 (registers; outputs -219.5)
     - -4,088
     - -60.2
     - --
     - 1 M2 spacing violation (routing); 227 M7.W.2 (drc)
     - 1,078 slew pins, port skew 86.5 ps, drop 2.83% and 3.38%; LVS passes
     - 2026-12-24-top-tenth-signoff
   * - eleventh run (flow of 4c47811: column buffers in the lane H-tree, split leaf chains, stage delays, M5 straps over the channels' repeaters, 0.544 um M7 straps), global route after swaps
     - top
     - global route
     - -149.1
     - -33,299
     - -2.5
     - 237 after its rounds
     - --
     - tree stage -30.6 ps, hold +5.0 ps
     - 2026-12-24-top-eleventh-run
   * - eleventh run, detailed route (3,313 s), judged before its ECO by ``signoff run --only slack,clocks,electrical`` on 9_route.odb
     - top
     - detailed route
     - -224.1 (registers; outputs -132.0)
     - --
     - -41.5
     - --
     - 1 violation
     - port skew 54.3 ps; clock pin slew within its limit; 910 slew pins
     - 2026-12-24-top-eleventh-run
   * - eleventh run, first ECO (13,659 s: 1,226 hold delay cells, 8,008 nets routed again, three reroute rounds) and final stage, flow extraction
     - top
     - final
     - -311.0
     - -29,980
     - -36.8
     - --
     - 2 violations
     - packer repeaters resized and moved, their hops routed again at twice the resistance
     - 2026-12-24-top-eleventh-eco-signoff
   * - eleventh run, ECO again on the same routed database (flow of fab8941, 5,480 s: channel repeaters' nets kept, 3,593 kept cells to SL, 1,319 hold delay cells, 6,487 nets routed again) and final stage, flow extraction
     - top
     - final
     - -220.7
     - -10,221
     - -37.1
     - --
     - 0 violations
     - 247,682 (cells, 71% utilization)
     - 2026-12-24-top-eleventh-eco-signoff
   * - eleventh run, final database and GDS after the ECO again, full ``signoff run`` (6,448 s, 8 jobs): SIGNOFF FAIL, 23 checks pass, routing, ir and drc fail only on their pending rows, slack, clocks and electrical open
     - top
     - sign-off
     - -138.8 (registers; outputs -220.8)
     - -10,221
     - -98.7
     - --
     - 0 routing violations; 0 DRC violations
     - 834 slew pins, port skew 63.0 ps, drop 2.08% and 2.29%, clock pin slew 45.2 ps; LVS passes
     - 2026-12-24-top-eleventh-eco-signoff

Function runs
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Record
   * - bench, first RTL, both levels
     - 15 of 15 items pass; worst latency 15 cycles; sustained 8,761
       cycles for 4,354 tiles (ratio 1.006)
     - --
   * - mutants, top, first cases
     - 24 of 30 caught (80%, bar 85%); control 20 of 20
     - 2026-12-19-mutants
   * - mutants, both levels, widened cases (trial copy)
     - top 28 of 30, control 20 of 20; lane 30 of 30, control 18 of 20
     - 2026-12-19-mutants
   * - coverage and mutants with the idle-data check
     - coverage 100% of lines and branches at both levels; mutants top 29
       of 30 (20 of 20 control), lane 30 of 30 (18 of 20 control)
     - --
   * - scan shift simulation, lane routed; top stitched with the lanes
       after their tree
     - lane 2 chains shifted 11,233 cycles; top 32 chains traced, and
       shifted on the previous placement's stitch (4,054 to 4,057 flops)
     - 2026-12-20-top-backend
   * - bench with the lane holds in stall_one
     - twelve runs pass in 5.5 s; top mutants 29 of 30 (control 20 of 20),
       survivor 6 in the walker's row 1 bound, which does not depend on
       the mutated bit (a SAT proof shows both forms equal); lane survivors
       108 and 109 as before
     - --
   * - scan shift and four-state simulation, routed top (first pass)
     - 32 chains of 4,055 to 4,057 flops shifted 12,199 cycles, pass;
       18 control outputs known in 64 cycles after reset, pass
     - 2026-12-21-top-signoff
   * - flat timing over both levels (first pass)
     - setup -332.6 ps (SS func), hold -87.7 ps (SS scan_shift), skew
       283.2 ps; parasitics complete
     - 2026-12-21-top-signoff
   * - power ratios, top (first pass)
     - idle 4.2%, partial 17.4% of 320.2 mW, with the lanes from their
       own runs
     - 2026-12-21-top-signoff
   * - power ratios with each lane's own activity (``make lane-power``,
       ``make power-ratios``), eighth pass's final database
     - full 346.2 mW at TT, idle 18.8 mW (5.4%), partial 62.3 mW (18.0%);
       the sixteen lanes 296.4, 5.2 and 36.9 mW from their own replays
     - 2026-12-23-top-ninth-route
   * - project checks on the tenth run's final databases (check-scan,
       check-xprop, check-shares, lane-power, power-ratios, flat-timing,
       check-toggles)
     - check-scan pass (top 32 chains, 12,556 cycles in 1,067 s),
       check-xprop pass, check-shares pass (SLVT top 8.0%, both 1.3%),
       power full 356.2 mW, idle 5.3%, partial 17.7%; flat timing fails
       (SS setup -229.4 ps, FF hold -60.2 ps, skew 304.3 ps); toggles fail
       on the SRAM address in ``full`` as before
     - 2026-12-24-top-tenth-signoff
   * - project checks on the eleventh run's final databases (check-scan,
       check-xprop, check-shares, power-ratios, flat-timing)
     - check-scan pass (top 32 chains, 12,556 cycles in 1,060 s),
       check-xprop pass, check-shares pass (SLVT top 9.8%, both 1.4%),
       power full 355.8 mW, idle 5.4%, partial 17.7%; flat timing fails
       (SS setup -195.6 ps, FF hold -98.7 ps, skew 238.7 ps)
     - 2026-12-24-top-eleventh-eco-signoff
   * - toggle check, RTL, runs ``full``, ``idle`` and ``partial``, every
       lane and the top's stages
     - ``idle`` and ``partial`` pass; ``full`` fails on the SRAM's
       address, 107 bits in cycles without a read; fails as it should
       with the broadcast and attribute gates held open
     - 2026-12-21-toggles
   * - hand-off views, second routed pass (on a copy of the databases)
     - 15 views in 10 min 23 s; read back in sta: setup -357.0 ps, TNS
       -126.8 ns, hold -67.6 ps at SS, as the flow's final stage
     - 2026-12-21-handoff
   * - broadcast copy stage (R20) and issue work limit 7
     - bench passes at both levels, worst latency 16 in every run (15
       before, 16 in two runs), ``full`` 8,766 cycles (ratio 1.0067);
       coverage 100% of lines and branches at both levels; mutants top 29
       of 30 (20 of 20 control), lane 30 of 30 (18 of 20 control), the same
       survivors as before
     - 2026-12-21-broadcast-copy
   * - review of the broadcast copy (R25 to R32): registered copy gate
       enable, credit and reset tests, limit kept at 7
     - bench passes at both levels, latency 16, ``full`` 8,766 cycles
       (ratio 1.0067), no credit wait in the 40-tile band; coverage 100% at
       both levels (top 835 lines, 245 branches); mutants top 29 of 30 (20
       of 20 control), lane 30 of 30 (18 of 20 control)
     - 2026-12-21-broadcast-copy
