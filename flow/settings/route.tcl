# global routing capacity left for the detailed router, by level
set layer_adjustment {rast_lane {M2-M5 0.3} rast_top {M2-M7 0.25}}

# detailed routing
set droute_end_iter 64

# detailed routing is the longest stage, so it gets more threads, pinned as well
set droute_threads 8
