set synth_corner SS
set synth_vt LVT
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898

# Han-Carlson adders take a sixth of the lane's cells off and keep its placed
# slack, but save nothing in the top, which keeps Kogge-Stone
set adder_maps [list \
  rast_lane flow/lcu_han_carlson.v \
  rast_top $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]

# modules that keep their hierarchy, so that the floorplan finds their cells
set kept_modules {rast_bcast_copy* rast_bcast_stage* rast_attr_stage*}
