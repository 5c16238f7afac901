name,figure,value
rast_lane,bench_latency_cycles,15
rast_lane,bench_sustained_cycles,8761
rast_lane,bench_sustained_rate_changes,0
rast_lane,bench_sustained_tiles,4354
rast_lane,cell_area_um2,8730.3
rast_lane,core_area_um2,14139.1
rast_lane,die_area_um2,14577.2
rast_lane,excepted_endpoints,0
rast_lane,exceptions,2
rast_lane,hold_slack_ns,0.003768
rast_lane,period_ns,1
rast_lane,power_mw,18.6298
rast_lane,setup_slack_ns,0.013588
rast_lane,synth_cells,58525
rast_lane,timed_endpoints,30576
rast_lane,wire_length_um,335718
