name,figure,value
rast_lane,bench_latency_cycles,16
rast_lane,bench_sustained_cycles,8766
rast_lane,bench_sustained_rate_changes,0
rast_lane,bench_sustained_tiles,4354
rast_lane,cell_area_um2,8795.17
rast_lane,core_area_um2,14139.1
rast_lane,die_area_um2,14577.2
rast_lane,excepted_endpoints,0
rast_lane,exceptions,2
rast_lane,hold_slack_ns,0.002631
rast_lane,period_ns,1
rast_lane,power_mw,18.6963
rast_lane,setup_slack_ns,0.010221
rast_lane,synth_cells,58692
rast_lane,timed_endpoints,30576
rast_lane,wire_length_um,342146
rast_top,bench_latency_cycles,16
rast_top,bench_sustained_cycles,8766
rast_top,bench_sustained_rate_changes,0
rast_top,bench_sustained_tiles,4354
rast_top,cell_area_um2,12880.2
rast_top,core_area_um2,347295
rast_top,die_area_um2,348596
rast_top,excepted_endpoints,0
rast_top,exceptions,2
rast_top,hold_slack_ns,-0.098693
rast_top,outline_aspect,1.49978
rast_top,period_ns,1
rast_top,power_mw,357.517
rast_top,setup_slack_ns,-0.220748
rast_top,synth_cells,39172
rast_top,tile_rate_ratio,1.00666
rast_top,timed_endpoints,63286
rast_top,wire_length_um,2.86889e+06
