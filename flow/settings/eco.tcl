# ECO on the routed database: threshold swaps and sizing for setup, then
# hold. The top's hold goes in as delay cells in one batch, routed in one
# incremental pass (flow/eco.tcl).
set eco_repair {rast_lane 1 rast_top 1}
set eco_hold_mode {rast_lane repair rast_top batch}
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

# The batch's margin at FF, and a delay cell's delay at FF and cost at SS
# (a BUFx2 with one flop behind it adds about 12 ps at FF and 22 ps at SS).
set eco_batch_hold_margin {rast_lane 0 rast_top 5}
set eco_delay_hold_step 12.0
set eco_delay_setup_cost 22.0

set eco_route_retries 3
