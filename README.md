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

The routed lane (92.4 x 157.7 um, M2 to M5), from the lane run of
2026-12-20 (runs/2026-12-20-lane-route.rst); the lane signed off below has
the same floorplan and placement. The routed top is in runs/route_top.png
(runs/2026-12-21-top-first-route.rst).

## Status

The RTL of both levels is complete at full size and passes the twelve-run
testbench against the bit-exact reference model, with 100% line and branch
coverage and mutants caught at both levels.

The lane is signed off: a full `signoff run signoff/rast_lane.toml` on its
routed layout gave SIGNOFF PASS with 26 checks (runs/2026-12-20-lane-reroute.rst,
figures in runs/signoff.csv).

The top is routed and streamed to GDS (runs/2026-12-21-top-first-route.rst):
after its global route ended with an overflow of 6, the detailed router
finished with no violation in 63.5 minutes. Its first full sign-off run
had not ended when the session closed (the DRC deck had checked 544 of
716 windows); of the checks it had judged, LVS, gate simulation, mutants,
crossings, placement, parasitics and the supply grid pass, setup misses by 332.6 ps at SS
(walker, issue, broadcast registers, prep) and by 325.0 ps on the packer
outputs, hold by 61.6 ps at FF, and 2,464 pins break the slew limit at the
packer output port buffers. No setup repair has run on the top after its
placement. **The top is not
signed off**; its misses stand in signoff/pending.

RTL freeze is declared for the RTL as of commit f9d28cb (rtl/ unchanged
since): the runs of the top call for no RTL change that has been shown to
help (a restructured walker step was tried and left out,
runs/2026-12-20-top-route.rst). From here an RTL change needs a reason from
a report, a review row or a failing test; review row R20 (issue to the
far broadcast registers) is the open candidate.

| Target (specification) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Clock, lane | 1.0 GHz at SS, 5% OCV, 30 ps | setup +13.6 ps, routed and extracted | lane sign-off, runs/2026-12-20-lane-reroute.rst |
| Hold, lane | all corners | +3.8 ps worst (scan_shift at FF) | lane sign-off |
| Clock, top | 1.0 GHz at SS, 5% OCV, 30 ps | routed: -332.6 ps on 802 of 24,491 register endpoints, -325.0 ps on 694 of 5,426 output endpoints (walker, issue, broadcast registers, packer outputs); placement: internal paths met, lane inputs -212.0 ps | top sign-off run (unfinished), runs/2026-12-21-top-first-route.rst |
| Hold, top | all corners | routed: -61.6 ps at FF on 384 endpoints | top sign-off run (unfinished) |
| Latency, acceptance to first result | at most 16 cycles | 15 cycles | bench, `make check` |
| Sustained rate, cycles / (2 tiles + rate changes) | at most 1.02 | 1.006 (8,761 cycles, 4,354 tiles), engine 3: 1.0056 | bench runs `full` and `walk` |
| Outline | 1.5:1, long sides east and west | 482.1 x 723.1 um, 1.4998 (0.349 mm2) | top floorplan, runs/2026-12-20-top-route.rst |
| Lane utilization | 58% | 57.0% placed; 62.2% of the core routed, with the tree and repair | scripts/check_floorplan.tcl, lane sign-off |
| Channels | at most 12 um | 10.8 um widest | top floorplan |
| SLVT share | at most 35% | lane 1.0% routed (669 of 67,963 cells); top 0.9% routed (651 of 69,089); both levels 1.0% | scripts/check_shares.tcl on the final databases |
| Flops behind clock gates | at least 90% | lane 99.9%, top 97.5%, both levels 99.7%, routed | scripts/check_shares.tcl on the final databases |
| Clock pin slew, lane | 60 ps at TT | 44.0 ps | lane sign-off |
| Skew | at most 100 ps over both levels | lane 53.9 ps, port skew 25.5 ps; top routed and extracted: the lanes' registers -6.7 ps (SS) and +34.2 ps (FF) from the top's on average, but the lane clock pins spread over 77 ps at SS (R21); flat timing over both levels not run | lane sign-off, scripts/clock_offsets.tcl, runs/2026-12-21-top-first-route.rst |
| Cells, lane | sign-off bar 66,000 | 55,975 logic cells | lane sign-off |
| Cells, top | sign-off bar 42,000 | 37,042 logic cells | top synthesis |
| Coverage | 90% lines and branches | 100% and 100% at both levels | `signoff --only coverage`, lane sign-off |
| Power, IR drop | idle 15% and partial 40% of full; drop 1% lane, 2% top | lane at TT: 18.6 mW on run `full`, 0.311 mW idle (1.7%), 2.147 mW partial (11.5%); lane drop 0.30% on run `full`; the top's power and drop not judged yet (its sign-off run had not reached them) | lane sign-off, signoff/rast_lane.idle.toml and .partial.toml, scripts/power_ratios.py |
| DRC, LVS | no error beyond a stock block's | lane: pass (LVS by tracing metal to cell pins, ASAP7 has no LVS deck); top: LVS pass, DRC not finished (544 of 716 windows checked), detailed router 0 violations | lane sign-off, top sign-off run (unfinished) |

The lane figures come from its full sign-off run on the layout of commit
7919584 (later commits change only what the top does); the top's routed
figures from the flow of commit b1229eb (routed database from fe1eeac),
built on the signed-off lane's views, and its earlier figures from the
commits named in its run records. Run records are in runs/, with the table of runs in
runs/runs.rst.

## Building and testing

    make lane          # lane: synthesis to GDS, and its LEF and Liberty views
    make top           # top to GDS, on the routed lane's views
    make signoff       # both levels, signoff run in full, and the project's own checks
    make handoff       # the top's GDS, LEF, netlist, SPEF and SDC; the lane's LEF, Liberty and GDS
    make -j 3 check    # the test command that CI runs

Each stage is one script in flow/ and leaves a database in build/LEVEL/:
synthesis, scan flops, floorplan, power grid, placement, scan stitching,
clock tree, global route, detailed route, ECO and the final database with
fill, then the GDS. A stage is rebuilt when the content of its inputs
changes. `VIEWS_FROM=cts` builds the top on the lane's views after its
clock tree, before the lane is routed. build/ holds every result and may be
a link to a cache folder.

`make check` runs the model's own tests and the case check, `signoff run
--only lock,design,bench,mutants` at both levels, the lane's flow through
placement and its views, the top through its power grid, `signoff run
--early` on the placed lane and on the top's synthesized netlist, the formal
check that clock gates open during reset (scripts/check_reset_gates.py) and
the floorplan and scan check (scripts/check_floorplan.tcl) on the placed lane
and on the top's floorplan. It took 18 minutes on 15 cores in the last trial from a clean clone with an empty HOME.

The project's own checks beside `signoff` (flow/checks.mk):

| Target | Script | What it holds |
| --- | --- | --- |
| check-scan | scripts/check_scan.py | every chain traced through lanes and lock-up latches, and a random pattern shifted through all of them in Icarus |
| check-xprop | scripts/check_xprop.sh | no control output unknown after reset, four-state, from unknown registers |
| flat-timing | scripts/flat_timing.tcl | both netlists flat with each lane's parasitics, both modes at SS and FF, skew over every register at most 100 ps |
| check-shares | scripts/check_shares.tcl | SLVT share at most 35% and flops behind gates at least 90%, by level and in all |
| check-toggles | scripts/lane_toggles.py | in run `partial`, no lane input or register toggles while the lane is quiet |
| power-ratios | scripts/power_ratios.py | idle and partial power against full load, from three `signoff` power runs |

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
| doc/ | plan, interface specification, verification plan, design review |
| runs/ | table of runs, run records, layout pictures |

## Tools

The installed `signoff` command is the project's sign-off; only SIGNOFF PASS
counts as signed off. The flow needs OpenROAD, Yosys with read_slang, the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`,
Verilator, Icarus Verilog, KLayout with its Python module, Python 3.11 and
GNU make.
