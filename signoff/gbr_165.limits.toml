# ---------------------------------------------------------------------------
# gbr_165.limits.toml    Toowoomba-GBR 165 MHz grade limits
# ---------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 62000                       # twice the planned 31,000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 6.06                 # crossings and asynchronous inputs: one clk period

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 6.06               # 165 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = ["cfg_clk"]
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.22]

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

# Budgets outside the block as for 137.5 MHz: neither the neighbours'
# clock-to-output nor the chip's wires shorten with the clock
[[timing.port]]
name      = ["s_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name      = ["m_dose_*"]
modes     = ["func"]
input_ns  = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name      = ["cfg_*"]
modes     = ["func"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_2"
load_ff = 20.0

# ---------------------------------------------------------------------------
# Layers
# ---------------------------------------------------------------------------

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------

[[goal]]
figure = "bench_throughput_pct"     # sustained workload against the stated rate
min    = 97

[[goal]]
figure = "bench_max_skid_beats"     # worst beats after a rising stop, any run
max    = 4

[[goal]]
figure = "die_area_um2"             # outline of release 1.1: 1,687.20 x 1,217.16 um
max    = 2053600
