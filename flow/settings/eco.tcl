# ECO on the routed database. The top's setup repair did not finish a pass
# after its tree, so its routed misses are reported and left standing.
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
