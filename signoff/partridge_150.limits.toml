# partridge, 150 MHz grade: Hough track-seed trigger chip, IHP SG13G2, flat chip
# with pad ring, laid out for a 150 MHz core clock.
# The specification's limits. Modes: func, shift (scan shift), capture (scan
# capture), bist (memory BIST).

kind = "block"
kit = "ihp-sg13g2"

# About 32,000 cells planned; this is the ceiling, twice the estimate.
cells = 64000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
# 2% (24 mV) at 1.25 times the power-virus power is 1.6% at the virus power itself.
ir_drop_pct = 1.6

[power]
workload = "test=virus"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Clocks. Setup uncertainty 0.25 ns and hold 0.05 ns on every clock. The core
# clock is 150 MHz; the seed clock is the core clock divided by two (75 MHz).
# The link, SPI and test clocks are those of the 133.3 MHz grade.
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["seed_clk"]
modes = ["func", "bist"]
period_ns = 13.334
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["seed_div_clk"]
modes = ["func", "bist"]
period_ns = 13.334
uncertainty_ns = [0.05, 0.25]
optional = true

[[timing.clock]]
name = ["hit_clk"]
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# Port budgets, at the pins.
[[timing.port]]
name = ["hit_*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["seed_*", "trigger_accept"]
modes = ["func", "bist"]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["spi_*"]
modes = ["func", "bist"]
input_ns = [0.0, 45.0]
output_ns = [0.0, 45.0]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 5000

# Sustained voting rate on the reference event set, peak scans excluded.
[[goal]]
figure = "bench_vote_cycles_per_hit"
max = 5.0

# The outline of the 133.3 MHz grade: 53% core utilization gives a 1,950 x
# 1,580 um core and a 2,650 x 2,280 um die with the pad ring.
[[goal]]
figure = "die_area_um2"
max = 6042000
