# ----------------------------------------------------------------------------
# koel_lze_eco1.toml
# Sign-off configuration of the top after ECO eco1
# ----------------------------------------------------------------------------

include = ["signoff/koel_lze.limits.toml", "signoff/koel_lze.bumps.toml"]
design  = "build/eco1/design.json"

# The patched RTL and bench are a copy in the build folder, made by make from
# the frozen sources and the patches in eco/eco1/
[vars]
top_build    = "build/koel_lze_eco1"
top_def      = "build/koel_lze_eco1/final/koel_lze.def"
eco_synth    = "build/koel_lze_eco1/koel_lze.v"
lane_build   = "build/lze_lane"
lane_slow    = "build/lze_lane/lze_lane.lib"
lane_typical = "build/lze_lane/lze_lane_typical.lib"
lane_fast    = "build/lze_lane/lze_lane_fast.lib"

# ============================================================================
# Flow outputs
# ============================================================================
[files]
synth = "$eco_synth"
def   = "$top_def"
gds   = "$top_build/final/koel_lze.gds"

# ============================================================================
# Frozen layout
# ============================================================================
# The ECO starts from the routed top that make rebuilds from release 1.1's
# files. Ports, pins, outline, clock tree and placement stay as they were,
# and so do the M8 and M9 straps and their vias, so that the grid is the one
# whose drop was signed off.
[frozen]
start  = "build/koel_lze/12_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "V8", "M9"]
except = [
  # Status register inputs, replaced by the new status capture logic
  "_19645_", "_19646_", "_19647_", "_19648_", "_19649_", "_19650_",
  "_19651_", "_19652_", "_19653_", "_19654_", "_19655_", "_19656_",
  "_19657_", "_19658_", "_19659_", "_19660_", "_19661_",
  # Slew buffer of the old load enable, whose loads were all among those
  "load_slew14906",
]
reason = "ECO eco1 replaces the input cells of the 17 status registers (u_config.sts_data) with the new status capture logic, and removes the slew buffer that fed only them"

# ============================================================================
# ECO targets
# ============================================================================
# Derived from the netlist difference of the patch in the ECO's record
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 24

[[goal]]
figure = "cells_removed"
max    = 20

[[goal]]
figure = "nets_rerouted"
max    = 100

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/koel_lze.sdc"]
vars = { LZE_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/koel_lze.sdc"]
vars = { LZE_MODE = "shift" }

[[mode]]
name = "bist"
sdc  = ["constraints/koel_lze.sdc"]
vars = { LZE_MODE = "bist" }

# ============================================================================
# Port budgets beyond the specification's
# ============================================================================
# The functional interfaces keep their budgets in ns while shifting.
[[timing.port]]
name      = ["s_axis_*", "m_axis_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = ["m_axi_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# The tester takes 30% of the period of a chain's clock.
[[timing.port]]
name       = ["scan_*", "mbist_*"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 10.0

# Clocks and raw resets
[[timing.port]]
name    = ["clk", "pclk", "rst_n", "presetn"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeram7_256x256"
model = ["tb/models/lze_model_fault_pkg.sv", "tb/models/fakeram7_256x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/lze_model_fault_pkg.sv", "tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/lze_model_fault_pkg.sv", "tb/models/fakeram_256x64.sv"]

# The lane's views come from its own layout. Its timing views are written
# one corner a session, from constraints without port drivers.
[[macro]]
name = "lze_lane"
lef  = "$lane_build/lze_lane.lef"
gds  = "$lane_build/final/lze_lane.gds"
lib  = { slow = "$lane_slow", typical = "$lane_typical", fast = "$lane_fast" }

# ============================================================================
# Crossings
# ============================================================================
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "core reset pin, asynchronous to clk, into its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
reason = "APB reset pin, asynchronous to pclk, into its two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.cfg_req", "u_apb_regs.sts_ack"]
reason = "APB request and status acknowledge, each through a two-stage synchronizer in the core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config.cfg_ack", "u_config.cfg_want", "u_config.sts_req"]
reason = "core acknowledge, configuration request and status request, each through a two-stage synchronizer in the APB domain"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.cfg_enable", "u_apb_regs.cfg_base", "u_apb_regs.cfg_inval", "u_apb_regs.cfg_inval_tenant", "u_apb_regs.cfg_err_clear"]
reason = "configuration held while the request is high, captured when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from   = ["u_config.sts_data"]
reason = "status held while the request is high, captured when the synchronized request rises"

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
# Lanes 0 to 2 run incompressible records while the store fetches the image
# for lane 3. The load into lane 3 follows the fetch and is not in the window.
[power]
workload = "test=workload"
from_ns  = "peak_start_ns"
to_ns    = "peak_end_ns"

# ============================================================================
# Structure
# ============================================================================
# The read master issues only 16-beat INCR bursts of 32-byte beats.
[[allow]]
what   = "constant_output"
names  = ["m_axi_arlen", "m_axi_arsize", "m_axi_arburst"]
reason = "fixed burst attributes of the AXI4 read master: 16 beats of 32 bytes, INCR"

# No register holds bits 14:8 of a write: IMAGE_BASE_LO takes 31:15, the
# others take bit 0 or bits 7:0.
[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]",
          "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]"]
reason = "APB write data bits that no register of the map holds"
