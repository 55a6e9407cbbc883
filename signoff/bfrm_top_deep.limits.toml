# Bathindar-FRM deep-deskew top level: the specification's limits

kind = "block"
kit  = "asap7"

# Ceiling of twice the planned 8,200 cells of the top level; the deeper
# deskew adds one address bit and wider windows
cells = 16400

[limits]
# The top's share of the 3% static-drop budget; each partition holds 1%
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

[power]
# Each deskew SRAM is taken at 3 mW
macro_mw.fakeregfile_128x64 = 3.0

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

# Fabric clock: 500 MHz
[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.06]

# Scan shift: tester timing on every port
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# SerDes lanes: valid 0.4 to 5.4 ns after the rising lane clock at the pin
[[timing.port]]
name     = "lane_rxd_*"
modes    = ["func"]
input_ns = [0.4, 5.4]
against  = "pin"
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 10

# Aligned output to the pointer processor
[[timing.port]]
name      = "pp_*"
modes     = ["func"]
output_ns = [0.0, 0.36]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Defect flags
[[timing.port]]
name      = "dfct_*"
modes     = ["func"]
output_ns = [0.0, 0.40]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# AHB-Lite slave
[[timing.port]]
name      = "ahb_*"
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 0.9]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Clocks, resets and scan control
[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput: 32 bits per core cycle, from the testbench's sustained workload
[[goal]]
figure = "bench_out_bits_per_cycle"
min    = 32

# Outline of the released top with the strip raised by the taller SRAM:
# 420.768 x 129.87 um, the partition row, channels and M7 bands unchanged
[[goal]]
figure = "die_area_um2"
max    = 54700
