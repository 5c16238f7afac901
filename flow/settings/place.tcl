set place_density_margin 0.10
set place_pad 1
set slew_margin 20
set cap_margin 20
# The top repairs its placement to a margin, since its routed walker step
# missed by 357 ps where the placed step had met.
set setup_margin {rast_lane 0 rast_top 40}
set slvt_share_limit 0.35

# the lane's packer outputs run east on M6 over three lanes to the top's edge
set output_wire_ff_per_um 0.176

# legalizing distance in um
set max_displacement {rast_lane {27 27} rast_top {40 40}}

# the top's logic is fenced into the west region and the channels, so its
# placement density is set well above the share of the whole free core
set top_place_density 0.5

# repeaters on the lanes' packer outputs in the top's channels
set repeater_cell BUFx4_ASAP7_75t_L

# Signal wires are estimated on one layer before the global route. The
# platform's average (32 ohm/um, between M2 and M3) made repair buffer the
# top's long nets, which route on M5 to M7, every 30 um or so, so that a
# 750 um wire took about 25 stages; the top takes M5 (19 ohm/um).
set signal_rc_layer {rast_lane {} rast_top M5}
