# Lemnos-RAST coverage lane: limits from the specification.
# The lane is hardened once and placed sixteen times in the top.
kind = "block"
kit = "asap7"

# planned size 22,000 cells; ceiling twice that
cells = 44000

# functional clock, 1.0 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# scan shift, 100 MHz
[[timing.clock]]
name = "clk"
modes = ["scan_shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# the 3% static drop is shared: 1% inside the lane, 2% in the top grid
[limits]
ir_drop_pct = 1.0

# lanes route M1 to M5; M6 and above belong to the top
[routing]
top_layer = "M5"
top_supply_layer = "M5"
