# ----------------------------------------------------------------------------
# settings.tcl
# Lane partition outline, macros, pins, grid and layers
# ----------------------------------------------------------------------------

set design             lze_lane
set macro_masters      {fakeram_256x128 fakeram_256x64}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# 2,848 sites by 681 rows (1:1.1956). Release 1.1 routed 6,402 um2 of
# cells with 8,539 um2 of macros and taps (run L9), 14,941 um2, which is 53%
# of a 28,191 um2 core. Release 1.1's outline, 156.384 by 187.65 um, was
# sized when hold repair still placed 8,528 buffers in the lane and routed at
# 51.1%. The width is a multiple of 0.432 um, so that the lane's M5 pins fall
# on the top's tracks. The core keeps one row free at the south and north
# edges, and 153.792 by 183.33 um of core is 28,194 um2.
set die_width          153.792
set die_height         183.870
set max_aspect         1.2
set target_utilization 53.0
set core_margin        0.270

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Window banks stand at the far (south) edge as two facing pairs, hash banks
# on top of them in the same columns, and every SRAM's pin edge faces its
# pair's channel. The comparators sit in the middle strip between the pairs.
set window_master      fakeram_256x128
set hash_master        fakeram_256x64
set pin_channel        20.520
set stack_gap          4.320
set macro_halo         2.160
set macro_orient       {fakeram_256x128 {R0 MY} fakeram_256x64 {R0 MY}}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Every port is on the spine (north) edge: records and tokens to the west,
# where the distributor and merger are, loads to the east, towards the store.
set pin_edge           top
set pin_layer          M5
set pin_sides          {* top}
set clock_port         clk
set west_ports         {rst_n rec_* tok_* scan_* test_mode mbist_*}
set east_ports         {ld_*}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set min_signal_layer   M2
set max_signal_layer   M6
set min_clock_layer    M4
set max_supply_layer   M6

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# M5 straps every 2.7 um: at 5.4 um the lane dropped 0.81% at the peak
# workload, mostly beside the SRAMs, whose M4 supply pins the M5 straps
# tap, against the 0.5% that the lane's share allows. At 2.7 um it drops 0.31%.
set rail_width         0.018
set rail_pitch         0.540
set m5_width           0.120
set m5_spacing         0.072
set m5_pitch           2.700
set m5_offset          1.188
set m6_width           0.288
set m6_spacing         0.096
set m6_pitch           5.400
set m6_offset          1.320

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------
set tap_distance       20
set place_density      0.62
set max_fanout         24
set scan_chains        {clk {{scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]} {scan_in[3] scan_out[3]}}}
set async_inputs       {}
set scan_band          40.0

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# Clock wires are estimated on M5, where the tree routes, and not at the
# platform's thin-wire value.
set clock_wire_layer       M5
set clock_root_buffer      BUFx12f_ASAP7_75t_L
set clock_buffers          {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set clock_cluster_size     24
set clock_cluster_diameter 40

# Hold repair aims at the SDC's hold uncertainty plus repair_hold_guard, which
# the SDC adds in the flow's own sessions alone. The margin lies just under
# zero, so that repair pads no end that meets that aim already, against
# crosstalk that sign-off does not time. Section 9.8 of the specification
# derives the guard.
set repair_hold_guard      8.0
set hold_margin            -0.1
set port_buffer            BUFx4_ASAP7_75t_L

# The ECO loads SS and FF together, which moves the mean clock arrival that
# port budgets count from by a few ps against sign-off's one-corner runs
set eco_setup_margin       10
set eco_max_slew           290

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------
# Global route keeps a quarter of every layer's tracks for the detailed
# router's access to pins
set route_adjustment        0.25
set route_layer_adjustments {}
set route_repair_design     1
set route_allow_congestion  0
# Decap cells go first, so that the rows take a few thousand fill cells
# rather than hundreds of thousands of one-site fillers
set fill_cells              {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
