# ------------------------------------------------------------------
# lpm.limits.toml   Specification limits of the lpm block
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# functional mode
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["cfg_clk"]
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.060]

# scan shift at 100 MHz on both clock ports
[[timing.clock]]
name           = ["core_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["cfg_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.060]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# lookup requests from the parser
[[timing.port]]
name     = ["req_*"]
modes    = ["func"]
input_ns = [0.0, 0.45]

# lookup results across the channel
[[timing.port]]
name      = ["rsp_*"]
modes     = ["func"]
output_ns = [0.0, 0.5]

# AXI4-Lite on cfg_clk
[[timing.port]]
name      = ["s_axi_*"]
modes     = ["func"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

# ------------------------------------------------------------------
# Layout and power
# ------------------------------------------------------------------

[limits]
ir_drop_pct = 2.5

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# SRAM at full access, judged at the slow corner
[power]
corner   = "SS"
macro_mw = { fakeram_256x128 = 4.0 }

# ------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------

# one lookup a cycle at 1.0 GHz
[[goal]]
figure = "bench_lookup_rate_mlps"
min    = 1000

# fixed result latency
[[goal]]
figure = "bench_latency_cycles"
max    = 23

# outline fixed at RTL freeze: 1.4:1 (width:height) at 53% utilization,
# core 213.948 x 151.2 um with a 4.32 um margin on each side
[[goal]]
figure = "die_area_um2"
min    = 35578
max    = 35579
