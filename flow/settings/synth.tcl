set synth_corner SS
set synth_vt LVT
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898
set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# modules that keep their hierarchy, so that the floorplan finds their cells
set kept_modules {rast_bcast_stage* rast_attr_stage*}
