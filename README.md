# Lemnos-RAST

Lemnos-RAST is the variable-rate coarse rasterizer of one raster engine of a
desktop GPU. It takes triangle and configuration packets from triangle setup,
walks the 16x16-pixel screen tiles that the engine owns inside each
triangle's bounding box, and broadcasts each tile to sixteen coverage lanes.
Each lane tests the standard 4x sample positions of its 4x4-pixel block,
folds the coverage into coarse-pixel masks at the tile's shading rate (1x1 to
4x4), gives each coarse pixel a 16-bit depth range and sends the result to
the pixel packer on its own 320-bit port. A 256-bit attribute bus passes
through in two register stages. The block is built for ASAP7 at 1.0 GHz as a
top (`rast_top`) with one SRAM and sixteen copies of a hardened lane
(`rast_lane`).

<img src="runs/route_lane.png" alt="routed lane" width="200">

The picture shows the routed lane (92.4 x 157.7 um, M2 to M5) from the lane
run of 2026-12-20 (runs/2026-12-20-lane-route.rst). The lane signed off below
has the same floorplan and placement. The routed top is in
runs/route_top.png (runs/2026-12-21-top-first-route.rst).

## Status

The RTL of both levels is complete at full size and passes the twelve-run
testbench against the bit-exact reference model, with 100% line and branch
coverage and mutants caught at both levels.

The lane is signed off. It was rebuilt from its RTL by the flow of this
commit, and a full `signoff run signoff/rast_lane.toml` on that layout gave
SIGNOFF PASS with 27 checks (runs/2026-12-21-lane-rebuild.rst, figures in
runs/signoff.csv), with the same slack as its first sign-off
(runs/2026-12-20-lane-reroute.rst).

The top has been routed and streamed to GDS twice. The first pass
(runs/2026-12-21-top-first-route.rst) had a full sign-off run
(runs/2026-12-21-top-signoff.rst) with the verdict SIGNOFF FAIL. Of its
checks, 25 passed, among them LVS, DRC on the deck's 716 windows, routing,
gate simulation, mutants, equivalence and power (320.2 mW at TT). The supply
drop failed (7.30% against the top's share of 2.5%, R23). The second pass
(runs/2026-12-21-top-second-route.rst) set a worst slack of -357.0 ps at SS
(walker, issue unit and far broadcast registers) and missed hold by 72.0 ps
at FF. Its figures are the best routed ones and stand in signoff/pending.

Four more passes were taken through the clock tree and not routed. The
third pass (runs/2026-12-21-top-third-pass.rst) has the dense supply grid
over the lanes (1.51% solved with the lanes' loads), the attribute stages
in the margins above the west lane column, repeaters on the scan outputs
(R17) and, in its second build, the broadcast copy stage (R20). The fourth
pass (runs/2026-12-21-top-fourth-pass.rst) splits the clock gates to 16
registers, delays early registers in front of their gates up to the
arrival that 95% of the registers reach, and buffers long scan wires. The
fifth pass (runs/2026-12-21-top-fifth-pass.rst) gives the walker and each
attribute stage a clock tap of their own with a shared delay chain, lets
gates of up to 16 registers drive them without a tree and takes delay off
chains whose registers' paths out miss (useful skew). The global routes of
the fourth and fifth passes overflowed around the broadcast copies (1,304 after
fifteen rounds, 2,029 after ten), on the hold buffers between each copy and
the strip beside it.
The sixth pass, whose flow this commit holds
(runs/2026-12-22-top-sixth-pass.rst), puts each copy into the strip of
lane 5 or 9 on that strip's clock tap, gives the reset register a line of
its own to the sixteen strips and swaps the cells of paths under the 60 ps
margin to SLVT after the tree (6.1% SLVT). After its tree setup misses by
13.1 ps (fifth pass 101.4 ps) with a total of -0.05 ns (-4.5 ns), and hold
by 53.6 ps with 775 hold buffers. Its global route ends 15 rounds with an
overflow of 365, none of it at the copies, most of it at row 0's packer
repeaters on the south edge (runs/groute_congestion_sixth_pass.png), and
its estimate misses setup by 452.6 ps before repair, so it was not
detailed-routed. The seventh pass, built by the flow of commit b785603
(runs/2026-12-22-top-seventh-pass.rst), puts the reset register beside its
line's root on that strip's tap, and gives the top a global-route stage of
its own with the router's timing options and SLVT swaps on the route's
parasitics. After its tree setup misses by 74.7 ps (the `rst_n` input,
now spread over two loads) and hold by 4.0 ps; its global route ends ten
rounds with an overflow of 348 and an estimate of -157.6 ps after the
swaps (packer outputs and the walker's step), so it was not
detailed-routed either. The stage built again on its own gave the same figures,
and its route puts a third of the packer outputs' horizontal wire
(152,494 of 452,402 um) into the channels between lane rows, on M2 and M4
where the router finds capacity, instead of on M6 over the lanes; a
two-round trial with that capacity reduced in the channels took the
packer outputs' total from -4.84 to -1.54 ns, but
with ten rounds it overflowed by 1,148 and missed by 233.7 ps, since M6
over the lanes has no room where the outputs leave (the same record).
The eighth pass, built by the flow of commit 0e59c39
(runs/2026-12-22-top-eighth-pass.rst), puts each packer output's
repeaters at its port's height from the channel beside its lane, so that
its wire runs straight east on M6, moves `rst_n` below the SRAM, and cuts
M2's capacity in the channels between rows and in the margins. After its
tree setup misses by 9.4 ps with a total of -0.14 ns, and hold passes
(+5.6 ps after 9,149 hold buffers). Its global route ends ten rounds with an
overflow of 373, most of it on M6 over the lanes, where the router counts
about half of M6's tracks (its M6 resources are 8.57 M without the lanes
and 5.29 M with them), and an estimate of -253.5 ps before and -172.5 ps
after the SLVT swaps; the walker's step (about 300 endpoints) is the worst
class, then the packer outputs (-128.8 ps before the swaps, -180.1 ps
without the M2 cut). Sizing on that route reached -96.8 ps in a trial but
overlapped 269 cells, so the stage does not size. It was not
detailed-routed then. Routed since (runs/2026-12-23-top-eighth-route.rst,
0 violations, 0 antennas) and extracted by the flow, it misses setup by
315.5 ps on 1,524 packer outputs and the walker's step, and hold by
130.5 ps; the global route's estimate was not pessimistic, since coupling
between the packer outputs' M6 wires added about 230 ps. The top's own ECO
stage (flow/rast_top/eco.tcl) keeps the long nets as routed and sizes the
rest: after it setup misses by 357.4 ps (packer outputs) with TNS
-112.43 ns, the walker by 155.9 ps, and hold by 94.9 ps. That database was
not streamed or signed off. The flow of this commit gives the packer,
scan and attribute repeaters BUFx12f instead of BUFx4; built again to its
global route, the packer outputs' estimate is -25.6 ps on 13 endpoints and
the whole -159.5 ps after the swaps (overflow 325), not yet routed.
**The top is not signed off.** Its misses stand in
signoff/pending.

RTL freeze was declared at commit f9d28cb, after a restructured walker
step had been tried and left out (runs/2026-12-20-top-route.rst). One RTL
change has been made since, for review row R20 (issue to the far broadcast
registers). It adds a copy of the issue register for each half of the lane
array and sets an issue work limit of 7
(runs/2026-12-21-broadcast-copy.rst). A review of that change (rows R25 to
R32) found no functional error. Each copy's gate takes one registered bit
for its half, and the bench gained a credit check and a reset that meets
beats in the copies. The bench, coverage and mutant figures below, and the
third, fourth and fifth passes, are of that RTL. The routed figures of the first
and second passes are of the RTL before it.

| Target (specification) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Clock, lane | 1.0 GHz at SS, 5% OCV, 30 ps | setup +13.6 ps, routed and extracted | lane sign-off, runs/2026-12-20-lane-reroute.rst; built again and signed off again on the flow of commit ad487e5, the same figures (runs/2026-12-22-top-eighth-pass.rst) |
| Hold, lane | all corners | +3.8 ps worst (scan_shift at FF) | lane sign-off |
| Clock, top, placed (second pass) | 1.0 GHz at SS, 5% OCV, 30 ps | -22.6 ps on a scan input that stitching replaces, every functional path met | runs/2026-12-21-top-second-route.rst |
| Clock, top, routed (second pass, flow extraction) | as above | -357.0 ps, TNS -126.8 ns, 1,234 endpoints (walker, issue, broadcast registers, packer outputs) | runs/2026-12-21-top-second-route.rst |
| Clock, top, first pass sign-off | as above | -332.6 ps on 802 of 24,491 register endpoints, -325.0 ps on 694 of 5,426 outputs | runs/2026-12-21-top-signoff.rst |
| Clock and hold, top, after the tree (sixth pass, on the routed lane's views) | as above | setup -13.1 ps (`rst_n` to stage 1), TNS -0.05 ns, walker +5.1 ps; hold -53.6 ps at FF after 775 hold buffers | runs/2026-12-22-top-sixth-pass.rst |
| Clock and hold, top, global route estimate (sixth pass), before repair | as above | setup -452.6 ps, hold -143.3 ps; overflow 365; not detailed-routed | runs/2026-12-22-top-sixth-pass.rst |
| Clock and hold, top, after the tree (seventh pass) | as above | setup -74.7 ps (`rst_n` to stage 1), TNS -0.15 ns; hold -4.0 ps at FF after 9,971 hold buffers | runs/2026-12-22-top-seventh-pass.rst |
| Clock and hold, top, global route estimate (seventh pass) | as above | setup -209.5 ps before and -157.6 ps after the SLVT swaps (9.4% SLVT), hold -23.1 ps; overflow 348; not detailed-routed | runs/2026-12-22-top-seventh-pass.rst |
| Clock and hold, top, after the tree (eighth pass) | as above | setup -9.4 ps (walker), TNS -0.14 ns; hold +5.6 ps at FF after 9,149 hold buffers | runs/2026-12-22-top-eighth-pass.rst |
| Clock and hold, top, global route estimate (eighth pass) | as above | setup -253.5 ps before and -172.5 ps after the SLVT swaps (10.5% SLVT), TNS -45.6 ns, hold -94.6 ps; overflow 373 | runs/2026-12-22-top-eighth-pass.rst |
| Clock and hold, top, routed (eighth pass, flow extraction) | as above | before the ECO setup -315.5 ps, TNS -156.1 ns, hold -130.5 ps; after the top's ECO setup -357.4 ps (packer outputs), TNS -112.4 ns, walker -155.9 ps, hold -94.9 ps | runs/2026-12-23-top-eighth-route.rst, flow of commit 2fa8ceb |
| Clock and hold, top, global route estimate (BUFx12f repeaters) | as above | setup -159.5 ps after the SLVT swaps (12.7% SLVT), TNS -34.1 ns, packer outputs -25.6 ps on 13 endpoints, hold -103.7 ps; overflow 325; not detailed-routed | runs/2026-12-23-top-eighth-route.rst, commit c0c9602 |
| Hold, top, routed | all corners | -67.6 ps at FF (second pass, flow extraction) and -61.6 ps on 384 endpoints (first pass sign-off), with no hold repair on the routed top | runs/2026-12-21-top-second-route.rst, runs/2026-12-21-top-signoff.rst |
| Latency, acceptance to first result | at most 16 cycles | 16 cycles in every run (before the broadcast copies 15, and 16 in two runs) | bench, `make check` |
| Sustained rate, cycles / (2 tiles + rate changes) | at most 1.02 | 1.0067 (8,766 cycles, 4,354 tiles), engine 3: 1.0062 | bench runs `full` and `walk` |
| Outline | 1.5:1, long sides east and west | 482.1 x 723.1 um, 1.4998 (0.349 mm2) | top floorplan, runs/2026-12-20-top-route.rst |
| Lane utilization | 58% | 57.0% placed, and 62.2% of the core routed with the tree and repair | scripts/check_floorplan.tcl, lane sign-off |
| Channels | at most 12 um | 10.8 um widest | top floorplan |
| SLVT share | at most 35% | lane 1.0% routed (669 of 67,963 cells), top 1.0% routed (701 of 73,195, second pass), both levels 1.0%; top after its tree 6.1% (4,107 of 66,982, sixth pass, not routed) | scripts/check_shares.tcl on the final databases |
| Flops behind clock gates | at least 90% | lane 99.9%, top 97.5%, both levels 99.7%, routed | scripts/check_shares.tcl on the final databases |
| Clock pin slew, lane | 60 ps at TT | 44.0 ps | lane sign-off |
| Skew, lane | at most 100 ps over both levels | 53.9 ps, port skew 25.5 ps | lane sign-off |
| Skew, flat over both levels (first pass) | at most 100 ps | 283.2 ps at SS and 231.5 ps at FF over 129,838 register pins, from the broadcast registers of lane 5 to the lock-up latches | `make flat-timing` |
| Skew, port registers of the top | at most 50 ps | 135.7 ps | runs/2026-12-21-top-signoff.rst |
| Cells, lane | sign-off bar 66,000 | 55,975 logic cells | lane sign-off |
| Cells, top | sign-off bar 42,000 | 36,998 logic cells (38,645 synthesized) | top sign-off, runs/2026-12-21-top-signoff.rst |
| Coverage | 90% lines and branches | 100% and 100% at both levels | `signoff --only coverage`, lane sign-off |
| Power, lane | idle 15% and partial 40% of full | 18.6 mW at TT on run `full`, idle 1.7%, partial 11.5% | lane sign-off |
| Power, top (first pass) | idle 15% and partial 40% of full | 320.2 mW on run `full`, idle 4.2% and partial 17.4% with the lanes from their own runs | runs/2026-12-21-top-signoff.rst, `make power-ratios` |
| IR drop, lane | 0.5% | 0.30% at TT | lane sign-off |
| IR drop, top (first pass) | 2.5% | 7.30% (VDD) and 7.59% (VSS), failing (R23) | runs/2026-12-21-top-signoff.rst |
| DRC, LVS | no error beyond a stock block's | lane and top (first pass) pass, with LVS by tracing metal to cell pins (ASAP7 has no LVS deck) and DRC on the deck's sample of windows, and the detailed router left 0 violations on both passes | lane sign-off, runs/2026-12-21-top-signoff.rst |

The lane figures come from its full sign-off run on the layout that the flow
of this commit builds (runs/2026-12-21-lane-rebuild.rst). The top's first
pass was built by the flow of commit b1229eb (routed database from
fe1eeac) and signed off with the configuration of d580fd8, and its second
pass by the flow as of commit c4ff8ec
(runs/2026-12-21-top-second-route.rst). The third to sixth
passes are named in their records; the sixth pass was built by the flow of
commit 8716b4e, the seventh by the flow of commit b785603, the eighth by the
flow of commit 0e59c39 to its global route and routed and repaired by the
flow of commit 2fa8ceb. All are built on the signed-off
lane's views. Run records are in runs/, with the table of runs in runs/runs.rst.

## Building and testing

    make lane          # lane from synthesis to GDS, and its LEF and Liberty views
    make top           # top to GDS, on the routed lane's views
    make signoff       # both levels, signoff run in full, and the project's own checks
    make handoff       # GDS, LEF, Liberty, netlist, SPEF and SDC of the top, LEF, Liberty, GDS and netlist of the lane, and MANIFEST
    make -j 3 check    # the test command that CI runs

Each stage is one script in flow/ and leaves a database in build/LEVEL/:
synthesis, scan flops, floorplan, power grid, placement, scan stitching,
clock tree, global route, detailed route, ECO and the final database with
fill, then the GDS. A stage is rebuilt when the content of its inputs
changes. `VIEWS_FROM=cts` builds the top on the lane's views after its
clock tree, before the lane is routed. build/ holds every result and may be
a link to a cache folder.

`make check` runs the following:

- the tests of the model and the case check
- `signoff run --only lock,design,bench,mutants,coverage` at both levels
  (coverage since RTL freeze)
- the flow of the lane through placement and its views, and of the top
  through its power grid
- `signoff run --early` on the placed lane and on the synthesized netlist
  of the top
- the formal check that clock gates open during reset
  (scripts/check_reset_gates.py)
- the floorplan and scan check (scripts/check_floorplan.tcl) on the placed
  lane and on the floorplan of the top

Trials from a clean clone with an empty HOME, with coverage, took 24.5
minutes (1,473 s, commit 93cba03), 31 minutes (1,872 s, commit 8b26705)
26 minutes (1,568 s, commit 61ce238) and 25 minutes (1,477 s, commit
8716b4e) on 15 cores while layout runs
shared the machine, against an aim of 20 minutes. Without coverage it took 19 minutes on a quiet machine.

The project's own checks beside `signoff` (flow/checks.mk):

| Target | Script | What it holds |
| --- | --- | --- |
| check-scan | scripts/check_scan.py | every chain traced through lanes and lock-up latches, and a random pattern shifted through all of them in Icarus |
| check-xprop | scripts/check_xprop.sh | no control output unknown after reset, four-state, from unknown registers |
| flat-timing | scripts/flat_timing.tcl | both netlists flat with each lane's parasitics, both modes at SS and FF, skew over every register at most 100 ps |
| check-shares | scripts/check_shares.tcl | SLVT share at most 35% and flops behind gates at least 90%, by level and in all |
| check-toggles | scripts/lane_toggles.py | in runs `full`, `idle` and `partial`, no net of a lane, broadcast register, attribute stage, rate table, walker, prep or issue unit changes while it holds no valid data |
| lane-power | scripts/lane_power.py | each lane's power at TT in runs `full`, `idle` and `partial`, from its own ports in the top's RTL bench replayed on the lane's final netlist, the replay's outputs matched to the RTL's every cycle |
| power-ratios | scripts/power_ratios.py | idle and partial power against full load, from three `signoff` power runs, with the sixteen lanes at the top counted from lane-power's figures of the same workload |

## Repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking testbench and the overwriting model of `fakeram_256x64` |
| model/ | the reference model and the generator of tests/cases/ |
| tests/cases/ | stimulus and expected results written by model/gen_cases.py |
| constraints/ | SDC for each level and mode |
| flow/ | Yosys and OpenROAD scripts, one a stage, and their settings |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | plan, interface specification, integration notes, verification plan, design review |
| runs/ | table of runs, run records, layout pictures |

## Tools

The installed `signoff` command is the sign-off of the project, and only
SIGNOFF PASS counts as signed off. The flow needs OpenROAD, Yosys with read_slang, the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`,
Verilator, Icarus Verilog, KLayout with its Python module, Python 3.11 and
GNU make.
