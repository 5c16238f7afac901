# Lemnos-RAST top: limits from the specification.
# Sixteen hardened rast_lane copies, the walker, the rate table SRAM and the attribute bus stages.
kind = "block"
kit = "asap7"

# planned size of the top's own logic 14,000 cells; ceiling twice that
cells = 28000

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

# setup port, west edge
[[timing.port]]
name = ["setup_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# sixteen lane ports to the packer, east edge
[[timing.port]]
name = ["pack_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# attribute bus, in on the south edge and out on the north edge (distant neighbors)
[[timing.port]]
name = ["attr_*"]
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

# reset and engine strap, west edge
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# the 3% static drop is shared: 2.5% in the top grid, 0.5% inside each lane
[limits]
ir_drop_pct = 2.5

# signals up to M7; M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# rate table SRAM, as the specification assumes
[power]
macro_mw.fakeram_256x64 = 3.0

# primitive accepted to first tile result, no backpressure
[[goal]]
figure = "bench_max_latency_cycles"
max = 16

# sustained rate: two cycles a tile, one bubble at each rate change
[[goal]]
figure = "tile_rate_ratio"
value = "bench_sustained_cycles / (2 * bench_sustained_tiles + bench_sustained_rate_changes)"
max = 1.02

# outline 1.5:1, long sides east and west
[[goal]]
figure = "outline_aspect"
value = "die_height_um / die_width_um"
min = 1.49
max = 1.51

# outline at RTL freeze: lanes at 58% utilization, 482.112 x 723.060 um
[[goal]]
figure = "die_area_um2"
max = 348600
