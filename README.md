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
top (`rast_top`, 482.112 x 723.060 um) with one SRAM and sixteen copies of a
hardened lane (`rast_lane`, 92.448 x 157.680 um).

<img src="runs/route_top_eighth_pass.png" alt="routed top" width="320">

The routed top of the eighth pass, final database (flow of commit 0e59c39
to its global route, routed and repaired by that of 2fa8ceb;
runs/2026-12-23-top-eighth-route.rst): the sixteen lanes in outline, the
SRAM and the top's logic on the west side, the packer, scan and attribute
repeaters in blue, and the clock tree's cells and wires in red.

**The lane is signed off. The top is not signed off.** Its misses stand in
signoff/pending with their best figures. The top's figures below come from
its eighth pass, which was built on the lane before the depth-stage change,
and from the tenth run, the same flow on the lane of this commit, judged by
sign-off's timing checks on its routed database before its ECO
(runs/2026-12-23-top-tenth-route.rst). The tenth run reached its final
database and GDS, on which sign-off's rtl and placement checks pass, but
the top has not had a full sign-off run on the lane of this commit.

## Targets

Timing is at SS with 5% OCV and 30 ps of setup uncertainty, hold at FF.
"Sign-off" names a `signoff run`; "flow extraction" names the flow's own
extraction of the routed layout, which is not a sign-off figure.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Clock, lane | 1.0 GHz | setup +10.2 ps, hold +2.6 ps (scan_shift at FF), SIGNOFF PASS | lane sign-off, runs/2026-12-23-depth-range-lane.rst |
| Clock, top, registers | 1.0 GHz | -178.2 ps on 357 of 26,217 endpoints (walker step 284, attribute bus inputs and stages 67); tenth run, on the lane of this commit, routed before its ECO: -199.8 ps on 324 (walker about 290, lane `pack_ready` inputs 7) | eighth pass final, `signoff --only` with the configuration of 2e0e005, runs/2026-12-23-top-ninth-route.rst; tenth run, `signoff --only` on its routed database, runs/2026-12-23-top-tenth-route.rst |
| Clock, top, outputs (400 ps budget) | 1.0 GHz | -294.7 ps on 634 of 5,426 (packer outputs behind BUFx4 repeaters); tenth run (BUFx12f) routed before its ECO: -30.8 ps on 3 | as above |
| Hold, top | every corner | -94.9 ps at FF on 109 endpoints, 80 of them the broadcast copies' data inputs; tenth run routed before its ECO: -62.5 ps at FF on 342, -87.2 ps at SS on 191, most at the copies' scan inputs | as above |
| Latency, acceptance to first result | at most 16 cycles | 16 cycles in every run | bench, `make check` |
| Sustained rate, cycles / (2 tiles + rate changes) at any rate, triangles of at least 50 tiles that fill about half of their box | at most 1.02 | 1.0067 at 1x1 (8,766 cycles, 4,354 tiles), engine 3: 1.0062 | bench runs `full` and `walk` |
| Outline | top 348,600 um2, lane 14,578 um2, 1.5:1 | top 482.112 x 723.060 um (348,596 um2, 1.4998), lane 92.448 x 157.680 um (14,577 um2) | sign-off placement check of each level |
| Lane utilization | 58% | 57.7% placed, 62.6% of the core routed with the tree and repair | lane flow reports, runs/2026-12-23-depth-range-lane.rst |
| Channels | at most 12 um | 10.8 um widest | top floorplan |
| SLVT share | at most 35% | lane 0.8%, top 10.8% (eighth pass, final), both levels 1.7% | scripts/check_shares.tcl, runs/2026-12-23-top-ninth-route.rst |
| Flops behind clock gates | at least 90% | lane 99.9%, top 97.4%, both levels 99.7% | scripts/check_shares.tcl, as above |
| Clock pin slew | 60 ps at TT | lane 51.3 ps; top within the limit on every pin (eighth pass) | lane sign-off; eighth pass `signoff --only clocks` |
| Port-register skew, top | at most 50 ps | 77.8 ps at SS (eighth pass; first pass 135.7 ps); 82.6 ps on the tenth run routed | eighth pass `signoff --only clocks`; runs/2026-12-23-top-tenth-route.rst |
| Skew, lane | port skew at most 50 ps | 48.1 ps at SS | lane sign-off |
| Skew, flat over both levels | at most 100 ps | 283.2 ps at SS (first pass); not run since | `make flat-timing`, runs/2026-12-21-top-signoff.rst |
| Cells | lane 66,000, top 42,000 (sign-off bars) | lane 56,149 logic cells, top 36,998 (38,645 synthesized) | lane sign-off, runs/2026-12-21-top-signoff.rst |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `make check` |
| Power, lane | idle 15%, partial 40% of full | 18.70 mW at TT on run `full`, idle 0.32 mW (1.7%), partial 2.18 mW (11.7%) | lane sign-off and `signoff --only power` per workload, `make power-ratios`, runs/2026-12-23-depth-range-lane.rst |
| Power, top | idle 15%, partial 40% of full | 346.2 mW at TT on run `full` with each lane's own activity (top's cells 43.8 mW), idle 18.8 mW (5.4%), partial 62.3 mW (18.0%) | eighth pass `signoff --only power` per workload and `make power-ratios`, runs/2026-12-23-top-ninth-route.rst |
| IR drop | lane 0.5%, top 2.5% | lane 0.24% on VDD and 0.26% on VSS; top 2.10% on VDD and 2.74% on VSS, failing on VSS at a packer repeater (eighth pass; first pass 7.30% and 7.59%) | lane sign-off; eighth pass `signoff --only power,ir`, runs/2026-12-23-top-ninth-route.rst |
| DRC, LVS | no error beyond a stock block's | lane pass; top pass on the first routed pass; on the eighth pass LVS passes and DRC fails on 221 M7 straps over the lanes wider than the 0.64 um limit (grid); the detailed router left 0 violations on the first, second and eighth passes and 1 on the ninth before its ECO | lane sign-off, runs/2026-12-21-top-signoff.rst, runs/2026-12-23-top-ninth-route.rst |

## Status

Closed:

- RTL of both levels, at full size, and the testbench against the bit-exact
  reference model: twelve runs, 100% line and branch coverage, mutants
  caught at both levels (`make check`).
- The lane: SIGNOFF PASS with 27 checks on the layout that the flow of this
  commit builds (runs/2026-12-23-depth-range-lane.rst, figures in
  runs/signoff.csv).
- Per-lane power at the top: each lane counts with its own activity in the
  top's run of each workload (`make lane-power`).

Open (signoff/pending):

- `rast_top:slack`: setup on the walker's step and the packer outputs, hold
  at the broadcast copies.
- `rast_top:electrical`: pins over the slew limit on the long nets that the
  ECO keeps as routed.
- `rast_top:clocks`: skew at the top's port registers.
- `rast_top:ir`: the drop on VSS at the packer repeaters (2.74% against
  2.5%).
- `rast_top:drc`: the grid's 2.0 um M7 straps over the lanes break the
  0.64 um width rule (221 violations on the eighth pass).
- `check-toggles`: the SRAM's address moves in cycles without a read.
- A clean `make signoff` from an empty build/ has not been run to its end.
  On a 15-core machine it takes about nine hours: under an hour for the
  lane, about four hours for the top to its final database (two of them in
  the ECO stage), two to three hours for the top's sign-off run and about
  an hour for the power runs and the project's checks.

RTL freeze was declared at commit f9d28cb. Two RTL changes have been made
since. For review row R20, a copy of the issue register for each half of
the lane array and an issue work limit of 7
(runs/2026-12-21-broadcast-copy.rst), reviewed in rows R25 to R32 of
doc/design_review.rst. In the lane's depth stage, the maximum's sign after
the ceiling's carry is judged with one more bit, so that a corner within
255 of 2^47 clamps to 0xFFFF instead of 0 (runs/2026-12-23-depth-range-lane.rst). The history of the top's passes is in runs/runs.rst.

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

From a clean clone with an empty HOME, `.ci/run` took 696 s at commit
2e0e005 on 15 cores, and about 19 minutes at commit ddf33f5 beside a
layout run, against an aim of 20 minutes.

The project's own checks beside `signoff` (flow/checks.mk), all of which
`make signoff` runs on the final databases after the sign-off runs:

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
