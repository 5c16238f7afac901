# ECO on the routed database, with threshold swaps and sizing for setup.
# The top's is not applied: on its second routed pass the setup repair took
# the worst slack from -420.7 to -266.8 ps and the total from -204.5 to
# -94.1 ns in 5,203 moves, but the hold repair then found 8,414 endpoints
# under its margin and, with the incremental router open for each buffer,
# had not finished a first iteration after 15 minutes.
set eco_repair {rast_lane 1 rast_top 0}
set eco_setup_margin 20
set eco_hold_margin 20
set eco_setup_moves vt_swap,sizeup

# Hold misses that the resizer leaves get a buffer where setup slack allows.
# The library's hold cells (HB*xp67) are kept out as the platform has them:
# on the lane, 60 of them left pins without access and 151 spacing faults
# that 64 rounds of detailed routing did not clear.
set eco_delay_cell BUFx2_ASAP7_75t_L
set eco_delay_passes 3
set eco_delay_setup_slack 100

set eco_route_retries 3
