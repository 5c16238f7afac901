# ECO on the routed database, with threshold swaps and sizing for setup
set eco_repair {rast_lane 1 rast_top 1}
set eco_setup_margin 20
set eco_hold_margin 20
set eco_setup_moves vt_swap,sizeup

# The top's setup repair is cut off after a number of moves (0 means no
# limit). On the first routed top its worst path, issue to the far broadcast
# registers (R20), stayed at -199 ps from the 1,600th move on, while the
# total over its 1,807 failing endpoints fell slowly, by 40% in 3,800 moves.
set eco_setup_iterations {rast_lane 0 rast_top 3000}

# Hold misses that the resizer leaves get a buffer where setup slack allows.
# The library's hold cells (HB*xp67) are kept out as the platform has them:
# on the lane, 60 of them left pins without access and 151 spacing faults
# that 64 rounds of detailed routing did not clear.
set eco_delay_cell BUFx2_ASAP7_75t_L
set eco_delay_passes 3
set eco_delay_setup_slack 100

set eco_route_retries 3
