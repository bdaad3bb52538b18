# ------------------------------------------------------------------
# pna5.limits.toml  Specification limits of the low-power 150 MHz grade
# ------------------------------------------------------------------

kind = "block"
kit  = "ihp-sg13g2"

# Ceiling, twice the planned 32,000 cells
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.5

# ------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc   = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc   = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc   = "min"

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 6.666
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = ["host_clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name           = ["host_clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.30]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

# Ingress from the down-converter, west edge
[[timing.port]]
name     = ["s_axis_*"]
modes    = ["func"]
input_ns = [0.0, 3.0]

# Burst markers to the trigger block, east edge
[[timing.port]]
name      = ["trig_*"]
modes     = ["func"]
output_ns = [0.0, 3.4]

# Readout on the host clock, east edge
[[timing.port]]
name      = ["m_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan shift at 25 MHz
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 12.0]
output_ns = [0.0, 12.0]

# Every other port in functional mode
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.4]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_2"
load_ff = 20

# ------------------------------------------------------------------
# Throughput and latency
# ------------------------------------------------------------------

[[goal]]
figure = "bench_samples_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_spectrum_cycles"
max    = 6144

[[goal]]
figure = "bench_residual_latency_cycles"
max    = 22

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

# Die at most 1,857,500 um2, 3:2: release 3.0's synthesized cells with scan flops and SRAMs at 65% of the core
[[goal]]
figure = "die_area_um2"
max    = 1857500

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# The whole workload run in mode func at the typical corner
[power]
workload = "test=workload"
mode     = "func"
corner   = "typ_1p20V_25C"
from_ns  = 0

# Workload power at most 38.0 mW, 16% below release 4.0's 45.2 mW in the same die
[[goal]]
figure = "power_mw"
max    = 38.0
