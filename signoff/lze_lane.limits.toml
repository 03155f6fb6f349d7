# --------------------------------------------------------------------
# lze_lane.limits.toml
# Lane partition limits from the specification
# --------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Twice the 24,000-cell estimate, since synthesis settings alone move the
# count by half
cells = 48000

# Static drop adds across the levels and scales with current, so 3% at
# 1.25 times the peak workload is 2.4% at the peak itself. The lane's own
# grid, fed at its M6 pins, takes 0.5% of that.
[limits]
ir_drop_pct = 0.5

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Each SRAM at its figure for an access every cycle
[power]
macro_mw.fakeram_256x128 = 2.5
macro_mw.fakeram_256x64  = 1.5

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

# Outline at 53% routed utilization for release 2.0. Release 1.1 routed
# 6,402 um2 of cells with 8,539 um2 of macros and taps (14,941 um2), which
# is 53% of a 28,191 um2 core. With a free row at the south and north edges
# that is, for example, 153.792 by 183.87 um (28,278 um2). Release 1.1's
# outline, 156.384 by 187.65 um, routed at 51.1%.
[[goal]]
figure = "die_area_um2"
max    = 28300
