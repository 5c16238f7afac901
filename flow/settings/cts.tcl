# clock tree
set cts_root_buffer BUFx12f_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}

# Leaves are kept small. At 20 sinks across 40 um, four leaf buffers of the
# lane's output stage reached 92 ps of slew at TT after routing (limit 60),
# and on the top's second routed pass a leaf of the register tap carried
# 52.7 fF to five clock gates, with 90 clock pins over the limit.
set cts_cluster_size {rast_lane 14 rast_top 16}
set cts_cluster_diameter {rast_lane 28 rast_top 25}

# clock wires are estimated on the layer they are routed on
set clock_rc_layer {rast_lane M5 rast_top M6}

# Margins over the routed result: the lane's setup lost 27 ps and its port
# hold 15 ps between the tree and the extracted layout, and the top's hold
# up to 75 ps on its second pass.
set tree_setup_margin {rast_lane 25 rast_top 60}
set hold_margin {rast_lane 20 rast_top 15}

# The top's setup repair after the tree had not finished its first pass
# over 1,683 endpoints after 50 minutes with every move, nor over 996 after
# 30 minutes with threshold swaps and sizing alone, so the top keeps its
# placed repair and is repaired again on the routed database (ECO stage).
set tree_setup_repair {rast_lane 1 rast_top 0}
set tree_setup_moves {rast_lane {} rast_top {-sequence vt_swap,sizeup}}
set tree_wire_args {rast_lane {} rast_top {-max_wire_length 150}}

# Hold buffers of the top's input stage crowd beside the setup pins, and
# legalizing them needed up to 62 um.
set tree_max_displacement {rast_lane {27 27} rast_top {100 100}}
