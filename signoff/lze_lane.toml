# ----------------------------------------------------------------------------
# lze_lane.toml
# Lane partition sign-off configuration
# ----------------------------------------------------------------------------

include = "signoff/lze_lane.limits.toml"
design  = "designs/lze_lane.json"

# ============================================================================
# Flow outputs
# ============================================================================
[vars]
lane_build = "build/lze_lane"
lane_def   = "build/lze_lane/final/lze_lane.def"

[files]
synth = "$lane_build/lze_lane.v"
def   = "$lane_def"
gds   = "$lane_build/final/lze_lane.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/lze_lane.sdc"]
vars = { LZE_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/lze_lane.sdc"]
vars = { LZE_MODE = "shift" }

[[mode]]
name = "bist"
sdc  = ["constraints/lze_lane.sdc"]
vars = { LZE_MODE = "bist" }

# ============================================================================
# Port budgets
# ============================================================================
# Every lane port is registered at the lane edge, and the spine takes 60% of
# the period for its own register, the wire to the farthest lane and skew.
[[timing.port]]
name       = ["*"]
input_pct  = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 10.0

# ============================================================================
# SRAM macros
# ============================================================================
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/lze_model_fault_pkg.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/lze_model_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]

# The lane runs in the top's bench, which also builds the store
[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/lze_model_fault_pkg.sv", "tb/models/fakeram7_256x256.sv"]

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flip-flops and chains are added in the layout, after synthesis"

# ============================================================================
# Power
# ============================================================================
# The lane's activity is lane 0's in the top's peak workload.
[power]
workload = "test=workload"
from_ns  = "peak_start_ns"
to_ns    = "peak_end_ns"
