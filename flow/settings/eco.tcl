# ECO on the routed database
set eco_repair 1
set eco_setup_margin 20
set eco_hold_margin 20
set eco_setup_moves vt_swap,sizeup

# the library's hold buffers, kept out of mapping and used only here
set eco_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# hold misses left by the resizer; HB4xp67 adds about 77 ps at SS, so it goes
# only where setup slack covers that and the margin
set eco_delay_cell HB4xp67_ASAP7_75t_L
set eco_delay_passes 3
set eco_delay_setup_slack 100

set eco_route_retries 3
