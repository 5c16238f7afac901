# global routing capacity left for the detailed router, by level
set layer_adjustment {rast_lane {M2-M5 0.3} rast_top {M2-M7 0.25}}

# detailed routing
set droute_end_iter 64

# filler cells, widest first
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set decap_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L}

# detailed routing is the longest stage, so it gets more threads, pinned as well
set droute_threads 8
