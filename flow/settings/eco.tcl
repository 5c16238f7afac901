# ECO on the routed database; off while the resizer crashes there
set eco_repair 0
set eco_setup_margin 20
set eco_hold_margin 20
