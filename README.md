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

<img src="runs/route_top_tenth_final.png" alt="routed top" width="320">

The routed top of the tenth run, final database (flow and RTL of commit
eac8606; runs/2026-12-24-top-tenth-signoff.rst): the sixteen lanes in
outline, the SRAM and the top's logic on the west side, the packer, scan
and attribute repeaters in blue, and the clock tree's cells and wires in
red.

**The lane is signed off. The top is not signed off.** Its full sign-off
run on the tenth run's final database reads SIGNOFF FAIL: 23 checks pass,
routing fails on one M2 spacing violation that the ECO's detailed route
left, and slack, clocks, electrical, ir and drc are open. Every miss stands
in signoff/pending with its figures. The top's figures below come from
that run and from the project's checks on the same databases
(runs/2026-12-24-top-tenth-signoff.rst); the lane's from its sign-off
(runs/2026-12-23-depth-range-lane.rst). Both levels are built by the flow
and RTL of commit eac8606.

## Targets

Timing is at SS with 5% OCV and 30 ps of setup uncertainty, hold at FF.
"Sign-off" names a full `signoff run`. Every figure is of the layouts that
the flow and RTL of commit eac8606 build: the lane of
runs/2026-12-23-depth-range-lane.rst and the tenth run of the top on its
views.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Clock, lane | 1.0 GHz | setup +10.2 ps, hold +2.6 ps (scan_shift at FF), SIGNOFF PASS | lane sign-off, runs/2026-12-23-depth-range-lane.rst |
| Clock, top, registers | 1.0 GHz | -234.5 ps on 205 of 26,217 endpoints: lane `bcast_credit` outputs into the issue unit 5 (-234.5 ps), lane `pack_ready` inputs 9 (-118.6), attribute stages' `out_valid` from `rst_n` 2 (-115.7), attribute bus inputs 68 (-101.3), walker step 121 (-41.7) | top sign-off, runs/2026-12-24-top-tenth-signoff.rst |
| Clock, top, outputs (400 ps budget) | 1.0 GHz | -219.5 ps on 219 of 5,426 (`pack_data` and `pack_valid` of lanes 4, 0, 12, 8 and 1 most) | top sign-off, runs/2026-12-24-top-tenth-signoff.rst |
| Hold, top | every corner | -60.2 ps at FF on 40 endpoints (35 at the broadcast registers, 33 of them scan inputs), -42.3 ps at SS on 1 | top sign-off, runs/2026-12-24-top-tenth-signoff.rst |
| Latency, acceptance to first result | at most 16 cycles | 16 cycles in every run | bench, `make check`; both sign-off runs |
| Sustained rate, cycles / (2 tiles + rate changes) at any rate, triangles of at least 50 tiles that fill about half of their box | at most 1.02 | 1.0067 at 1x1 (8,766 cycles, 4,354 tiles), engine 3: 1.0062 | bench runs `full` and `walk` |
| Outline | top 348,600 um2, lane 14,578 um2, 1.5:1 | top 482.112 x 723.060 um (348,596 um2, 1.4998), lane 92.448 x 157.680 um (14,577 um2) | placement check of both sign-off runs |
| Lane utilization | 58% | 57.7% placed, 62.6% of the core routed with the tree and repair | lane flow reports, runs/2026-12-23-depth-range-lane.rst |
| Channels | at most 12 um | 10.8 um widest | top floorplan |
| SLVT share | at most 35% | lane 0.8%, top 8.0%, both levels 1.3% | `make check-shares` on both final databases, runs/2026-12-24-top-tenth-signoff.rst |
| Flops behind clock gates | at least 90% | lane 99.9%, top 97.4%, both levels 99.7% | as above |
| Clock pin slew | 60 ps at TT | lane 51.3 ps; top 61.0 ps at `u_issue.queue_read[1]`, 1 of 10,812 pins over | both sign-off runs |
| Port-register skew, top | at most 50 ps | 86.5 ps at SS on 19 of 1,044 port registers, 70.0 ps at TT, 64.5 ps at FF | top sign-off, runs/2026-12-24-top-tenth-signoff.rst |
| Skew, lane | port skew at most 50 ps | 48.1 ps at SS | lane sign-off, runs/2026-12-23-depth-range-lane.rst |
| Skew, flat over both levels | at most 100 ps | 304.3 ps at SS, 276.7 ps at FF | `make flat-timing` on both final databases, runs/2026-12-24-top-tenth-signoff.rst |
| Cells | lane 66,000, top 42,000 (sign-off bars) | lane 56,149 logic cells, top 37,491 (39,172 synthesized) | both sign-off runs |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `make check`; both sign-off runs |
| Power, lane | idle 15%, partial 40% of full | 18.70 mW at TT on run `full`, idle 0.32 mW (1.7%), partial 2.18 mW (11.7%) | lane sign-off and `signoff --only power` per workload, `make power-ratios` |
| Power, top | idle 15%, partial 40% of full | 356.2 mW at TT on run `full` with each lane's own activity (lanes 297.5 mW, top's cells 52.8 mW), idle 19.0 mW (5.3%), partial 63.0 mW (17.7%) | top sign-off and `signoff --only power` per workload, `make lane-power power-ratios`, runs/2026-12-24-top-tenth-signoff.rst |
| IR drop | lane 0.5%, top 2.5% | lane 0.24% on VDD and 0.26% on VSS; top 2.83% on VDD and 3.38% on VSS, worst at packer repeaters of lanes 0 and 2 in the channel at x = 370.6 um | both sign-off runs |
| DRC, LVS, routing | no error beyond a stock block's | lane pass; top LVS pass, DRC 227 violations of M7.W.2 at the grid's 2.0 um M7 straps over the lanes (limit 0.64 um), routing 1 M2 spacing violation at lane 8 left by the ECO's detailed route | both sign-off runs |

## Status

Closed:

- RTL of both levels, at full size, and the testbench against the bit-exact
  reference model: twelve runs, 100% line and branch coverage, mutants
  caught at both levels (`make check`).
- The lane: SIGNOFF PASS with 27 checks on the layout that the flow of
  commit eac8606 builds (runs/2026-12-23-depth-range-lane.rst, figures in
  runs/signoff.csv).
- Per-lane power at the top: each lane counts with its own activity in the
  top's run of each workload (`make lane-power`).

Open (signoff/pending):

- `rast_top:slack`: setup on the lanes' credit and `pack_ready` paths, the
  attribute bus inputs, the walker's step and the packer outputs; hold at
  the broadcast registers' scan inputs.
- `rast_top:electrical`: pins over the slew limit on the long nets that the
  ECO keeps as routed.
- `rast_top:clocks`: skew at the top's port registers, one clock pin 1.0 ps
  over its slew limit, and the flat skew over both levels.
- `rast_top:ir`: the drop at the packer repeaters (2.83% on VDD and 3.38%
  on VSS against 2.5%).
- `rast_top:drc`: the grid's 2.0 um M7 straps over the lanes break the
  0.64 um width rule (227 violations).
- `rast_top:routing`: one M2 spacing violation at lane 8 that the ECO's
  detailed route left.
- `check-toggles`: the SRAM's address moves in cycles without a read.
- `make signoff` has not been run as one command from an empty build/. Its
  parts have: both levels were built from an empty build folder by `make
  lane` and `make top`, and the sign-off runs and every project check of
  `make signoff` then ran on those final databases. On a 15-core machine
  that takes about nine hours: under an hour for the lane and 25 minutes
  for its sign-off, about four hours for the top to its final database
  (one and a half in the ECO stage), two hours for the top's sign-off run
  and about an hour for the power runs and the project's checks.

No ECO patch or metal change exists outside the flow: each level's ECO is
a stage of the flow, run by `make`.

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
2e0e005 on 15 cores, and 934 s at commit f5e9dd1 beside a flat timing run,
against an aim of 20 minutes.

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
