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

<img src="runs/place_top.png" alt="placed top" width="300">

The placed top (451.9 x 677.7 um): the west region with the SRAM at
mid-height, the sixteen lanes in R0 and the channels, from the top placement
of 2026-12-19 (runs/2026-12-19-top-placement.rst). The placed lane is in
runs/place_lane.png.

## Status

The RTL of both levels is complete at full size and passes the twelve-run
testbench against the bit-exact reference model, with mutants caught at both
levels. Both levels go through synthesis, scan flop replacement, floorplan,
power grid and placement. The lane meets 1.0 GHz at placement; the top does
not yet. Clock trees, routing, GDS, power, IR drop and the full sign-off have
not been run, so **nothing is signed off**. Open items stand in
signoff/pending and below.

| Target (specification) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Clock, lane | 1.0 GHz at SS, 5% OCV, 30 ps | WNS +43.1 ps, TNS 0, at placement with ideal clock | lane placement, runs/2026-12-19-lane-timing.rst |
| Clock, top | 1.0 GHz at SS, 5% OCV, 30 ps | WNS -378.2 ps, TNS -179 ns at placement (open: walker loop, broadcast and reset wires) | runs/2026-12-19-top-placement.rst |
| Latency, acceptance to first result | at most 16 cycles | 15 cycles (worst over all twelve bench runs) | `make check`, bench |
| Sustained rate, cycles / (2 tiles + rate changes) | at most 1.02 | 1.006 (8,761 cycles, 4,354 tiles), engine 3: 1.0056 | bench runs `full` and `walk` |
| Outline | 1.5:1, long sides east and west | 451.9 x 677.7 um, 1.4998 | top floorplan, scripts/check_floorplan.tcl |
| Lane utilization | 58% | 58.8% of the lane core (8,312 um2 of synthesized cells) | lane floorplan |
| Channels | at most 12 um | 10.8 um widest | top floorplan |
| SLVT share | at most 35% | lane 0%; top 4.6% | placements |
| Flops behind clock gates | at least 90% | lane 99.9%, top 97.7% | scripts/check_floorplan.tcl |
| Routing layers | lanes M1 to M5, top to M7, power on M8 and M9 | pins and settings as planned; not routed yet | floorplans |
| Cells, lane | sign-off bar 66,000 (1.5 x 44,000) | 70,233 (open) | lane synthesis |
| Cells, top | sign-off bar 42,000 (1.5 x 28,000) | 38,720 with the lanes as black boxes | top synthesis |
| Slew at the top's lane-output wires | 320 ps | 752 ps worst, 2,664 pins (open) | top placement |
| Hold at FF, skew, IR drop, power ratios, DRC, LVS | see the requirements | not run | -- |

Lane, bench and check figures come from commit 5f63702 (a clean `make check`); the top's placement from the commit after it, which only releases the port buffers before the last legalization. Run records are in runs/, with the
table of runs in runs/runs.rst.

## Building and testing

    make lane          # lane: synthesis, scan, floorplan, grid, placement, views
    make top           # top, placed on the lane's views
    make -j 3 check    # the test command that CI runs

`make check` runs the model's own tests and the case check, `signoff run
--only lock,design,bench,mutants` at both levels, the lane's flow through
placement and its views, the top through its power grid, `signoff run
--early` on the placed lane and on the top's synthesized netlist, the formal
check that clock gates open during reset (scripts/check_reset_gates.py) and
the floorplan and scan check (scripts/check_floorplan.tcl) on the placed lane
and on the top's floorplan. It took 19 to 23 minutes on 15 cores. A stage is
rebuilt when the content of its inputs changes. build/ holds every result
and may be a link to a cache folder.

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
