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

<img src="runs/route_top_eleventh_final.png" alt="routed top" width="320">

The routed top of the eleventh run, final database (flow of commit fab8941,
RTL of eac8606; runs/2026-12-24-top-eleventh-eco-signoff.rst): the sixteen
lanes in outline, the SRAM and the top's logic on the west side, the
packer, scan and attribute repeaters in blue, and the clock tree's cells
and wires in red, with the lane H-tree's column buffers in the channels.

**The lane is signed off. The top is not signed off.** Its full sign-off
run on the eleventh run's final database reads SIGNOFF FAIL: 23 checks
pass; routing, ir and drc fail only on their rows in signoff/pending, with
every design item passing (0 routing violations, drop 2.08% and 2.29%, 0
DRC violations), and those rows are now removed; slack, clocks and
electrical are open. Every open
miss stands in signoff/pending with its figures. The top's figures below
come from that run and from the project's checks on the same databases
(runs/2026-12-24-top-eleventh-eco-signoff.rst); the lane's from its
sign-off, run again on the same lane database at commit fab8941. The lane
is built by the flow and RTL of commit eac8606, which fab8941 leaves
unchanged for the lane; the top by the flow of fab8941.

## Targets

Timing is at SS with 5% OCV and 30 ps of setup uncertainty, hold at FF.
"Sign-off" names a full `signoff run`. Every figure is of the layouts that
the flow of commit fab8941 and the RTL of eac8606 build: the lane of
runs/2026-12-23-depth-range-lane.rst and the eleventh run of the top on its
views (runs/2026-12-24-top-eleventh-run.rst up to the detailed route, and
runs/2026-12-24-top-eleventh-eco-signoff.rst from the ECO on).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Clock, lane | 1.0 GHz | setup +10.2 ps, hold +2.6 ps (scan_shift at FF), SIGNOFF PASS | lane sign-off, runs/2026-12-23-depth-range-lane.rst |
| Clock, top, registers | 1.0 GHz | -138.8 ps on 228 of 26,217 endpoints: the north attribute stage's `out_valid` from `rst_n` 1 (-138.8 ps), lane `pack_ready` inputs 3 (-82.2), lane `bcast_credit` outputs into the issue unit 2 (-70.6), walker step 202 (-53.8), the south stage's `out_valid` from `rst_n` 1 (-42.4), a lock-up latch into lane 9's scan input 1 (-41.7), attribute bus inputs 18 (-33.4) | top sign-off, runs/2026-12-24-top-eleventh-eco-signoff.rst |
| Clock, top, outputs (400 ps budget) | 1.0 GHz | -220.8 ps on 225 of 5,426: `pack_valid` 6 (worst lane 0, -220.8 ps), `pack_data` 217 (-120.5), `scan_out` 2 (-16.1) | top sign-off, runs/2026-12-24-top-eleventh-eco-signoff.rst |
| Hold, top | every corner | -98.7 ps at FF on 135 endpoints: u_walker.busy into reset_n_q's scan input 1 (-98.7 ps), the broadcast copies' data inputs 106 (-92.6, 90 of them from the issue unit), copy clock gates' enables 16 (-73.9), broadcast registers 10 (-76.1), 2 others; -37.1 ps at SS on 29 | top sign-off, runs/2026-12-24-top-eleventh-eco-signoff.rst |
| Latency, acceptance to first result | at most 16 cycles | 16 cycles in every run | bench, `make check`; both sign-off runs |
| Sustained rate, cycles / (2 tiles + rate changes) at any rate, triangles of at least 50 tiles that fill about half of their box | at most 1.02 | 1.0067 at 1x1 (8,766 cycles, 4,354 tiles), engine 3: 1.0062 | bench runs `full` and `walk` |
| Outline | top 348,600 um2, lane 14,578 um2, 1.5:1 | top 482.112 x 723.060 um (348,596 um2, 1.4998), lane 92.448 x 157.680 um (14,577 um2) | placement check of both sign-off runs |
| Lane utilization | 58% | 57.7% placed, 62.6% of the core routed with the tree and repair | lane flow reports, runs/2026-12-23-depth-range-lane.rst |
| Channels | at most 12 um | 10.8 um widest | top floorplan |
| SLVT share | at most 35% | lane 0.8%, top 9.8%, both levels 1.4% | `make check-shares` on both final databases, runs/2026-12-24-top-eleventh-eco-signoff.rst |
| Flops behind clock gates | at least 90% | lane 99.9%, top 97.4%, both levels 99.7% | as above |
| Clock pin slew | 60 ps at TT | lane 51.3 ps; top 45.2 ps at `u_walker.walked[47]`, 0 of 10,812 pins over | both sign-off runs |
| Port-register skew, top | at most 50 ps | 63.0 ps at SS on 16 of 1,044 port registers, 73.5 ps at TT on 20, 78.9 ps at FF on 22; latest reset_n_q | top sign-off, runs/2026-12-24-top-eleventh-eco-signoff.rst |
| Skew, lane | port skew at most 50 ps | 48.1 ps at SS | lane sign-off, runs/2026-12-23-depth-range-lane.rst |
| Skew, flat over both levels | at most 100 ps | 238.7 ps at SS, 205.0 ps at FF (earliest u_input.triangle_n[399], latest scan_lockup_19) | `make flat-timing` on both final databases, runs/2026-12-24-top-eleventh-eco-signoff.rst |
| Cells | lane 66,000, top 42,000 (sign-off bars) | lane 56,149 logic cells, top 37,491 (39,172 synthesized) | both sign-off runs |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `make check`; both sign-off runs |
| Power, lane | idle 15%, partial 40% of full | 18.70 mW at TT on run `full`, idle 0.32 mW (1.7%), partial 2.18 mW (11.7%) | lane sign-off and `signoff --only power` per workload, `make power-ratios` |
| Power, top | idle 15%, partial 40% of full | 355.8 mW at TT on run `full` with each lane's own activity (lanes 297.5 mW, top's cells 58.3 mW), idle 19.1 mW (5.4%), partial 63.0 mW (17.7%) | top sign-off and `signoff --only power` per workload, `make power-ratios`, runs/2026-12-24-top-eleventh-eco-signoff.rst |
| IR drop | lane 0.5%, top 2.5% | lane 0.24% on VDD and 0.26% on VSS; top 2.08% on VDD and 2.29% on VSS, worst at the SRAM (8.9, 362.4 um) | both sign-off runs |
| DRC, LVS, routing | no error beyond a stock block's | lane pass; top DRC 0 violations (the deck on 716 of 3,577 windows), LVS pass, routing 0 violations, no open or short | both sign-off runs |

## Status

Closed:

- RTL of both levels, at full size, and the testbench against the bit-exact
  reference model: twelve runs, 100% line and branch coverage, mutants
  caught at both levels (`make check`).
- The lane: SIGNOFF PASS with 27 checks on the layout that the flow of
  commit eac8606 builds, run again at commit fab8941 on the same database
  (runs/2026-12-23-depth-range-lane.rst, figures in runs/signoff.csv).
- Per-lane power at the top: each lane counts with its own activity in the
  top's run of each workload (`make lane-power`).
- The top's routing (0 violations), drop (2.08% on VDD, 2.29% on VSS), DRC
  (0 violations on the windows the deck ran on), LVS and clock pin slew
  pass on the eleventh run's final database.

Open (signoff/pending):

- `rast_top:slack`: setup on the attribute stages' `rst_n` and bus inputs,
  the lanes' `pack_ready` and credit paths, the walker's step and the
  packer outputs; hold at the broadcast copies' data inputs, reset_n_q's
  scan input, the copy clock gates and the broadcast registers, on nets
  that the ECO keeps as routed.
- `rast_top:electrical`: pins over the slew limit on the long nets that the
  ECO keeps as routed.
- `rast_top:clocks`: skew at the top's port registers and the flat skew
  over both levels.
- `check-toggles`: the SRAM's address moves in cycles without a read.
- `make signoff` has not been run as one command from an empty build/. Its
  parts have, on the eleventh run: `make top` built the top from its grid
  stage on the databases of the stages before it, `make top-gds` built the
  ECO, final and GDS stages again, and the sign-off runs and the project's
  checks of `make signoff` then ran on the final databases, except
  lane-power, whose inputs (the lane's final netlist and SPEF and the top's
  RTL bench) are those of its last run (runs/2026-12-24-top-tenth-signoff.rst).
  On a 15-core machine the whole takes about eight hours: under an hour for
  the lane and 25 minutes for its sign-off, about three and a half hours
  for the top to its final database (one and a half in the ECO stage), two
  hours for the top's sign-off run and about an hour for the power runs and
  the project's checks.

No ECO patch or metal change exists outside the flow: each level's ECO is
a stage of the flow, run by `make`.

RTL freeze was declared at commit f9d28cb. Two RTL changes have been made
since. For review row R20, a copy of the issue register for each half of
the lane array and an issue work limit of 7
(runs/2026-12-21-broadcast-copy.rst), reviewed in rows R25 to R32 of
doc/design_review.rst. In the lane's depth stage, the maximum's sign after
the ceiling's carry is judged with one more bit, so that a corner within
255 of 2^47 clamps to 0xFFFF (runs/2026-12-23-depth-range-lane.rst). The history of the top's passes is in runs/runs.rst.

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
