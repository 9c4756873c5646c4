# ------------------------------------------------------------------------------
# spgemm_slice.limits.toml
# Slice partition limits from the specification
# ------------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 52000

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ------------------------------------------------------------------------------
# Routing and power
# ------------------------------------------------------------------------------

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 1.0

[power]
macro_mw = { fakeram_256x64 = 2.0 }

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Die at 54% utilization (cells, taps and macros over the core) of the first
# routed slice's content with 2% allowed for closure, and its edge ring:
# 17,675 um2 x 1.02 / 0.54 = 33,386 um2 of core, 34,286 um2 of die.
[[goal]]
figure = "die_area_um2"
max    = 34300
