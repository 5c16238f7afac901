# clock tree
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set cts_cluster_size 20
set cts_cluster_diameter 40

# clock wires are estimated on the layer they are routed on
set clock_rc_layer {rast_lane M5 rast_top M6}

# hold margin: a lane's hold reads a few ps worse in flat timing than alone
set hold_margin {rast_lane 10 rast_top 5}
