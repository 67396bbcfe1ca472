# ================================================================
#  nefta_pcu.limits.toml  Specification limits of nefta_pcu
# ================================================================

kind = "block"
kit  = "ihp-sg13g2"

# Twice the specification's estimate of 34,000 cells; the design measures
# about 55,000 at 17 degamma points, within 1.5 times this figure
cells = 68000

[limits]
ir_drop_pct = 3

# Signals on Metal1 to Metal5, grid up to TopMetal1
[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# Longest bound on a crossing or an asynchronous input: one pclk period
[timing]
max_delay_ns = 7.27

# ----------------------------------------------------------------
#  Clocks
# ----------------------------------------------------------------

[[timing.clock]]
name           = ["pclk"]
modes          = ["func"]
period_ns      = 7.27
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = ["hclk"]
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = ["pclk", "hclk"]
modes          = ["shift"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = "*"
uncertainty_ns = [0.05, 0.22]

# ----------------------------------------------------------------
#  Port budgets
# ----------------------------------------------------------------

[[timing.port]]
name      = ["pix_in_*", "pix_out_*"]
modes     = ["func"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name      = ["bl_in*"]
modes     = ["func"]
input_ns  = [0.0, 3.6]

[[timing.port]]
name      = ["fb_in*", "fb_out*"]
modes     = ["func"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name      = ["ahb_*", "hresetn"]
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 20

# ----------------------------------------------------------------
#  Goals
# ----------------------------------------------------------------

# Two pixels a cycle in the sustained workload
[[goal]]
figure = "bench_pixels_per_cycle"
min    = 2.0

# Port-to-port latency in cycles
[[goal]]
figure = "bench_latency_cycles"
max    = 19

# Six 256x32 and one 256x64 SRAM, all placed
[[goal]]
figure = "macro_area_um2"
min    = 390000

# Frozen outline: die 1954.88 x 1312.76 um, core 1934.88 x 1292.76 um, for
# 53% utilization at 1.5:1
[[goal]]
figure = "die_area_um2"
min    = 2540000
max    = 2567000
