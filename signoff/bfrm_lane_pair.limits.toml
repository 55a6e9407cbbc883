# Bathindar-FRM lane-pair partition: the specification's limits

kind = "block"
kit  = "asap7"

# Ceiling of twice the planned 11,000 cells of one partition, the size
# that the first synthesis gave at the largest elastic-buffer depth
cells = 22000

[limits]
# The partition's share of the 3% static-drop budget; the top holds 2%
ir_drop_pct = 1.0

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

[timing]
# Gray-bus delay limit, which bounds every crossing inside the partition
max_delay_ns = 0.6

# Scan shift: every clock at 100 MHz, first so that it binds in that mode
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

# Core clock: 1.24416 GHz, setup uncertainty 3% of the period
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.80376
uncertainty_ns = [0.008, 0.02411]

# Recovered lane clocks: 77.76 MHz
[[timing.clock]]
name           = "lane_clk_*"
modes          = ["func"]
period_ns      = 12.8601
uncertainty_ns = [0.008, 0.3858]

# Outline at RTL freeze: 40.608 x 79.92 um, the core sized for 58%
# starting utilization, about twice as tall as wide
[[goal]]
figure = "die_area_um2"
max    = 3250
