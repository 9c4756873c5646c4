# ------------------------------------------------------------------------------
# spgemm.limits.toml
# Top level limits from the specification
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 32000

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["hclk"]
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["clk", "hclk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name      = ["mem_*"]
modes     = ["func"]
input_ns  = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name      = ["ahb_*"]
modes     = ["func"]
input_ns  = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name      = ["irq"]
modes     = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["shift"]
input_pct = [0.0, 40.0]

[[timing.port]]
name       = ["scan_out*"]
modes      = ["shift"]
output_pct = [0.0, 40.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ------------------------------------------------------------------------------
# Routing and power
# ------------------------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[limits]
ir_drop_pct = 2.0

[power]
macro_mw = { fakeram_256x64 = 2.0, fakeram7_256x32 = 2.0 }

# ------------------------------------------------------------------------------
# Throughput
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_products_per_cycle"
min    = 1.3

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Four slices at the slice's die area goal and 299.16 um high (114.66 um
# wide), three channels of 12 um, 6 um edges and the 64 um band with its
# edge: 506.63 x 369.36 um = 187,129 um2.
[[goal]]
figure = "die_area_um2"
max    = 187200
