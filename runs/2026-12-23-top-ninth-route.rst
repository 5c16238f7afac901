Top, ninth pass routed, and sign-off checks on the eighth pass
==============================================================

The ninth pass is the flow of commit c0c9602 to its global route: the
eighth pass's floorplan and tree with BUFx12f instead of BUFx4 for the
packer, scan and attribute repeaters (runs/2026-12-23-top-eighth-route.rst).
This run routes it and repairs it with the top's ECO stage as of this
record's commit. Beside it, `signoff run --only` judged the eighth pass's
final database (the layout, timing, power and supply checks), and the
power ratios were taken with every lane's own activity. Figures marked
"flow extraction" come from the flow's own extraction and are not sign-off
figures.

Sign-off checks on the eighth pass
----------------------------------

The eighth pass's final database (built by the flow of commit 0e59c39 to
its global route, routed and repaired by that of 2fa8ceb) was streamed to
GDS and judged with the configuration of commit 2e0e005:
``signoff run signoff/rast_top.toml --only
placement,macros,grid,routing,power,ir,parasitics,corners,slack,clocks,electrical``
(5,268 s on 4 jobs). DRC, LVS, the bench, gate simulation, mutants and
equivalence were not run on it.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure
   * - placement, grid, macros, routing, parasitics, corners
     - pass
     - 81,698 placed cells, 71.0% utilization with the lanes; 0 router
       violations, 2,818,947 um of wire
   * - power
     - pass
     - 347.7 mW at TT on run ``full``, each lane counted with the 18.62 mW
       of its own run
   * - ir
     - open
     - 2.10% on VDD (14.7 mV) and 2.74% on VSS (19.2 mV) with the lanes'
       loads, limit 2.5% (first pass 7.30% and 7.59%)
   * - slack
     - open
     - setup -178.2 ps on 357 of 26,217 register endpoints; outputs
       -294.7 ps on 634 of 5,426; hold -94.9 ps at FF on 109 endpoints
   * - electrical
     - open
     - 1,090 pins over the 320 ps slew limit at SS, worst 894 ps at a hold
       delay cell's input on a kept net
   * - clocks
     - open
     - port-register skew 77.8 ps at SS and 86.8 ps at FF (limit 50 ps;
       first pass 135.7 ps); clock pin slew 52.0 ps at TT, within its limit

.. code-block:: text

   fail setup/func/SS: -0.17815 ns (at least 0), u_attr_south/data[97]$_DFF_P_/QN to u_attr_north/data[97]$_DFF_P_/D; 357 of 26217 endpoints miss, by 20.75 ns in all
   fail output_setup/func/SS: -0.29468 ns (at least 0), g_lane[12].u_lane/pack_data[24] to pack_data[3864]; 634 of 5426 endpoints miss, by 23.49 ns in all
   fail hold/func/FF: -0.09492 ns (at least 0), u_issue.issue_data_n[82]$_DFF_P_/QN to g_bcast_copy[1].u_copy/data[82]$_DFF_P_/D; 109 of 26217 endpoints miss, by 4.156 ns in all
   fail port_skew/func/SS/clk: 0.077828 ns (at most 0.05), u_input.triangle_n[295]$_DFF_P_/CLK at 0.6085, mean 0.6863; 325 of 1045 port registers over

The first run of the set found no lane report in its worktree's
build/signoff, so it counted each lane with its Liberty power only
(49.7 mW in all) and solved the drop with the top's own loads: 2.07% on
VDD and 2.21% on VSS, and asked for the pending row to go. That reading
leaves out the lanes' 297.9 mW and is not the figure. ``--only power,ir``
was run again with the lane's sign-off report in place:

.. code-block:: text

   fail drop/VSS: 2.7439 % (at most 2.5), 19.2 mV at rpt_g_lane_0__u_lane_pack_data_86__27116 (370.305, 82.62)

The grid built since the third pass (dense M6 and wide M7 over each lane,
M8 and M9 2.0 um wide) takes the drop over the lanes from about 7.5% to
near the share. The worst point on VSS is now a packer repeater of lane 0
in the channel at (370.3, 82.6) um, not a lane; the grid in the channels
was not examined in this run. The pending row ``rast_top:ir`` stays, with these figures.

``make check-shares`` on the same final databases: the top 10.8% SLVT
(8,856 of 81,698 cells) and 97.4% of its flops behind clock gates, both
levels together 1.7% and 99.7%. ``signoff run --only drc,lvs`` (8 jobs) on
its GDS passed LVS in 1,270 s (metal and vias traced to the cells' pins,
the lanes traced to their pins; ASAP7 has no LVS deck) and failed DRC on
the deck's 716 windows in 4,681 s:

.. code-block:: text

   fail rule/M7.W.2: 221 of 'Max. horizontal width of M7 : 640nm' at (162.65, 444.41) in rast_top, (111.05, 447.59) in rast_top, (368.28, 616.02) in rast_top and 218 more; stock blocks have none

The cause is in the grid: the straps over the lanes are M7 2.0 um wide
every 10.8 um (flow/rast_top/grid.tcl, grid ``lanes``), against the
platform's largest M7 width of 0.64 um. The first routed pass, before that
grid, passed DRC. The fix is to carry the same metal in straps no wider
than 0.64 um (for example three 0.544 um straps in each 10.8 um pitch) and
to solve the drop again; it is a grid change, so the top is rebuilt from
its grid stage. The pending row ``rast_top:drc`` holds it.

By endpoint, the register setup misses are the walker's step (284), the
attribute bus inputs into the south stage (54) and the attribute stage
1 to 2 (13). The hold misses at FF are the broadcast copies' data inputs
(80), where the ECO stage's delay cells were refused on kept long nets,
then broadcast registers (8), copy valids (3) and copy gate enables.

The sign-off reading of the outputs (-294.7 ps) agrees with the final
stage's, not with the ECO stage's after-reading (-357.4 ps), which reads
the constraints before the parasitics.

Power with every lane's own activity
------------------------------------

``make lane-power`` (scripts/lane_power.py, 470 s on 3 cores) records
each lane's ports in the top's RTL bench, replays them on the lane's final
netlist in Verilator (outputs compared with the RTL's in every cycle) and
takes each lane's power at TT in OpenSTA from that run's activity and the
lane's extracted parasitics. ``make power-ratios`` then removes the
sixteen lanes' share that sign-off counted (16 x 18.62 mW) from the top's
figure of each workload and adds the sixteen lanes' own figures.

.. list-table::
   :header-rows: 1

   * - Workload
     - Bench run
     - Top, sign-off
     - Lanes, own activity
     - Top with its lanes
     - Ratio to full load
   * - full load
     - ``full``: three large triangles at 1x1 with four samples, 4,354
       tiles, every lane, 8,843 ns
     - 347.7 mW
     - 296.4 mW (18.22 to 19.05 mW each)
     - 346.2 mW
     - --
   * - idle
     - ``idle``: no packet, clock running, 4,072 ns
     - 311.6 mW
     - 5.2 mW (0.32 mW each)
     - 18.8 mW
     - 5.4% (at most 15%)
   * - partial load
     - ``partial``: 384 triangles at 4x4, each clipped to an 8x8-pixel
       quarter of a tile, so four of the sixteen lanes, 2,777 ns
     - 323.3 mW
     - 36.9 mW (2.16 to 2.39 mW each)
     - 62.3 mW
     - 18.0% (at most 40%)

The lane's own sign-off runs give 18.62, 0.311 and 2.146 mW (1.7% and
11.5%). Over the whole partial run every lane is touched, since the boxes
move over the engine's tiles, so each lane's figure is close to a quarter
of the run's activity. The per-lane method compares outputs only on valid
packer beats and starts its registers at zero instead of unknown.

Ninth pass: detailed route
--------------------------

``make build/rast_top/9_route.odb`` (8 threads) took 3,371 s and ended
with one M2 spacing violation between lane 8's obstruction and net21740;
0 antenna violations. Wire: 2,790,526 um, of it 927,093 um on M6.

Ninth pass: ECO
---------------

Three changes went into the top's ECO stage before it ran on this pass.

* Scan flops: the platform's dont_use list holds ``SDF*``, so the resizer
  never sizes a register, and on the global route of this pass the
  walker's worst path started at an SDFHx1 driving 22.1 fF in 173.5 ps with
  a 285 ps slew. Every scan flop that launches a path under the setup
  margin now takes the x4 size of its threshold, and goes back if its
  output slack gets worse. A trial of every size per flop ran for hours,
  since each swap updates the whole timing graph; x4 gave the best output
  slack on each of the flops tried. On the eighth pass's routed parasitics
  (scratch session) the swaps alone, 397 flops, took the walker from
  -217.8 to -115.5 ps (TNS -55.02 to -25.92 ns) and the attribute stages
  from -178.2 to -151.9 ps; hold did not move (-130.5 ps).
* After the swaps the timer reported -2,739.3 ps at
  ``u_walker.a1[8]$_DFF_P_/SE``, a path from ``scan_en`` that its 10-cycle
  exception passes by 7,809.1 ps: the swapped flops kept stale slacks. The
  stage computes the arrivals afresh after the swaps
  (``sta::arrivals_invalid``), which gives -315.5 ps again.
* Nets that the detailed route leaves with a violation (net21740 here) lose
  their wires and are routed again with the ECO's nets.

Extracted before the ECO (the stage's own reading, every net with its
parasitics):

.. list-table::
   :header-rows: 1

   * - Class (launch -> capture)
     - Eighth pass (BUFx4)
     - Ninth pass (BUFx12f)
   * - all: setup WNS, TNS
     - -315.5 ps, -156.08 ns
     - -198.3 ps, -89.77 ns
   * - all: hold WNS, TNS (FF)
     - -130.5 ps, -18.29 ns
     - -158.3 ps, -34.73 ns
   * - walker -> walker
     - 299 endpoints, -217.8 ps
     - 301 endpoints, -43.53 ns, -198.3 ps
   * - lane -> ``pack_data``
     - 1,524 endpoints, -97.19 ns, -315.5 ps
     - 888 endpoints, -43.93 ns, -189.5 ps
   * - lane -> ``pack_valid``
     - 8 endpoints, -175.8 ps
     - 9 endpoints, -171.3 ps
   * - lane -> ``scan_out``
     - 9 endpoints, -227.3 ps
     - 8 endpoints, -122.2 ps
   * - attribute stage 1 -> stage 2
     - 13 endpoints, -178.2 ps
     - none
   * - walker -> issue
     - 6 endpoints, -168.7 ps
     - 6 endpoints, -127.0 ps

The BUFx12f repeaters halved the packer outputs' total and cleared the
attribute stages, and hold got worse by 27.8 ps with twice the total.

The first ECO run stopped after 40 minutes in GRT-0232 ("Routing congestion
too high") at the end of the incremental global route, after
repair_timing had taken its reading from -189.5 to -174.5 ps (3,333 cells
resized, 167 pin swaps) and legalization had moved 28,419 cells. The
incremental route takes ``-allow_congestion`` from its start, so the stage
now passes it to ``global_route -start_incremental``. The second run
sized 401 scan flops, resized 2,659 cells (1,947 up, 701 threshold) and
swapped pins on 166 to the same -174.5 ps, and its hold batch had not ended
its first pass after 40 minutes, with 27 insertions refused at kept cells:
each endpoint's setup slack was read after the insertions before it. It
was stopped, and the stage now takes every endpoint's count before the first
insertion.

The third run, with both changes, reached the same point (401 flops, the
same resizing and pin swaps, -174.5 ps on its own reading) after 72
minutes. It was stopped 15 minutes into its hold batch, still in the
first pass, with 13 insertions refused, about the rate of the second run
(27 in 42 minutes). The time seems to go into the insertions themselves
rather than the slack reads; that was not measured. On the eighth pass the
same batch put 1,468 cells in front of 434 endpoints in its first pass, and
this pass's hold total is twice that pass's. The ninth pass has no ECO'd,
final or signed-off database. The hold batch
needs a faster insertion (for example one ``insert_buffer`` for all the
loads of a net, or delay cells placed by the tree stage before routing).

Next
----

* Walker: the scan-flop sizing belongs before routing, at the global
  route's swaps, so that the router and the extraction see the final
  cells. In the trial on the eighth pass the worst walker path after the
  swaps still had a synthesized BUFx2 driving ten loads (102.8 ps) and a
  NAND3x2 at 29.8 fF.
* Hold at the broadcast copies: the copies hang on the strip taps of lanes
  5 and 9, later than the issue register, and their input nets are kept as
  routed, so the ECO's delay cells are refused there. The skew or a delay
  cell at the copy's end of the kept net is the fix to try.
* The M7 straps over the lanes, within the 0.64 um width (above).
* The hold batch's speed on the routed top (above).
* The VSS drop at the packer repeaters in the channels (2.74%).
* Port-register skew (77.8 ps against 50 ps).
