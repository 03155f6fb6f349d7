# --------------------------------------------------------------------
# koel_lze.limits.toml
# Top-level limits from the specification
# --------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Twice the 16,000-cell estimate of the top's own logic, since synthesis
# settings alone move the count by half
cells = 32000

# Static drop adds across the levels and scales with current, so 3% at
# 1.25 times the peak workload is 2.4% at the peak itself. The top's grid,
# measured from the bumps to the lanes' pins, takes 1.9% of that.
[limits]
ir_drop_pct = 1.9

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Each SRAM at its figure for an access every cycle
[power]
macro_mw.fakeram7_256x256 = 4.0

# Core clock
[[timing.clock]]
name           = "clk"
modes          = ["func", "bist"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# APB clock
[[timing.clock]]
name           = "pclk"
modes          = ["func", "bist", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# Ingress and egress streams
[[timing.port]]
name      = "s_axis_*"
modes     = ["func", "bist"]
input_ns  = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = "m_axis_*"
modes     = ["func", "bist"]
input_ns  = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# AXI4 image fetch, from a distant memory fabric
[[timing.port]]
name      = "m_axi_*"
modes     = ["func", "bist"]
input_ns  = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# APB
[[timing.port]]
name      = "apb_*"
modes     = ["func", "bist", "shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# Throughput, from the workload run's FIGURE lines
[[goal]]
figure = "bench_record_cycles"
max    = 2600

[[goal]]
figure = "bench_load_cycles"
max    = 700

# Outline around the four lanes, the store and channels of at most 12 um,
# for release 2.0's lanes. With lanes of 153.792 by 183.87 um, the clock
# strip, store column, channels and spine of release 1.1 give 483.84 by
# 431.46 um (208,758 um2). Release 1.1's outline was 489.024 by 439.02 um.
[[goal]]
figure = "die_area_um2"
max    = 209000
