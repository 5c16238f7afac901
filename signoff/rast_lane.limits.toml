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

# the 3% static drop is shared: 0.5% inside the lane, 2.5% in the top grid
[limits]
ir_drop_pct = 0.5

# lanes route M1 to M5; M6 and above belong to the top
[routing]
top_layer = "M5"
top_supply_layer = "M5"

# outline at RTL freeze: 58% utilization, 92.448 x 157.680 um
[[goal]]
figure = "die_area_um2"
max = 14578
