# ----------------------------------------------------------------------------
# settings.tcl
# Top outline, lanes, store, pins, grid and layers
# ----------------------------------------------------------------------------

set design             koel_lze
set macro_masters      {fakeram7_256x256}
set block_master       lze_lane

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# 8,960 sites by 1,598 rows. Two lanes of 183.87 um stand in each column,
# inside a core that keeps one row free at the south and north edges, so the
# spine between them is 63.18 um high. The width is a multiple of 0.432 um,
# so that the east lanes' pins fall on tracks. Section 9.2 of the
# specification derives both from the lanes, the store column, the clock
# strip, the channels and the buses that cross the spine.
set die_width          483.840
set die_height         431.460
set core_margin        0.270

# ----------------------------------------------------------------------------
# Lanes and store
# ----------------------------------------------------------------------------
# The west strip carries the clock trunk from the SW corner to the spine.
set clock_strip        8.640
set lane_channel       10.800
set max_channel        12.0
set block_orient       {u_lane0 R0 u_lane1 MX u_lane2 R0 u_lane3 MX}
set store_master       fakeram7_256x256
set pin_channel        20.0
set macro_halo         2.160
set macro_orient       {fakeram7_256x256 {R0 MY MX R180} lze_lane {R0 MX}}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_layer          M5
set corner_reach       12.0
set pin_sides {
    clk         corner_sw
    rst_n       bottom
    pclk        bottom
    presetn     bottom
    apb_*       bottom
    scan_*      bottom
    test_mode   bottom
    mbist_*     bottom
    s_axis_*    left
    m_axis_*    left
    m_axi_*     top
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set min_signal_layer   M2
set max_signal_layer   M7
set min_clock_layer    M4
set max_supply_layer   M9

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Bumps stand on a 50 um checkerboard of 10 columns from x = 13.7 um and 9
# rows from y = 15.73 um, centred in y and 3.22 um west of centre in x, so
# that every 16 um pad lies inside the die. M9 straps of VDD and VSS
# alternate every 5 um, and each bump's centre lies midway between two of
# them (x = 3.7 um modulo 10 against straps at 1.2 and 6.2 um), so that its
# pad covers two straps of its own net.
set bump_pitch         50.0
set bump_origin_x      13.70
set bump_origin_y      15.73
set bump_pad           16.0
set rail_width         0.018
set rail_pitch         0.540
set m5_width           0.120
set m5_spacing         0.072
set m5_pitch           5.400
# M5 straps cross the store's gaps, where the SRAMs' pins face each other.
# The offset keeps every pair 2.7 um or more from the pin edges of the first
# gap, which takes the pins of two columns: with the store 2.592 um further
# west than in release 1.1 and the offset of 1.188 um, a pair stood inside
# each pin edge's halo there, and the router left 4,115 violations along
# them. The pairs now stand where they stood against the store in 1.1.
set m5_offset          3.996
set m6_width           0.288
set m6_spacing         0.096
set m6_pitch           5.400
set m6_offset          1.320
set m7_width           0.544
set m7_spacing         0.480
set m7_pitch           10.800
set m7_offset          2.160
set m8_width           1.600
set m8_spacing         3.400
set m8_pitch           10.000
set m8_offset          1.200
set m9_width           1.600
set m9_spacing         3.400
set m9_pitch           10.000
set m9_offset          1.200
set m6_m7_cut_pitch    0.078
set m8_m9_cut_pitch    0.114

# ----------------------------------------------------------------------------
# Placement and scan
# ----------------------------------------------------------------------------
set tap_distance       20
set place_density      0.55
set max_fanout         24
set scan_chains {
    clk  {{scan_in[16] scan_out[16]} {scan_in[17] scan_out[17]} {scan_in[18] scan_out[18]}}
    pclk {{scan_in[19] scan_out[19]}}
}
set async_inputs       {rst_n presetn}
set scan_band          40.0

# ----------------------------------------------------------------------------
# Clock trunk, tree and repair
# ----------------------------------------------------------------------------
# Trunk buffers stand every 100 um along the strip and the spine, in SLVT,
# which takes 60 ps off the 360 ps that LVT buffers gave to a lane pin. The own
# tree is delayed in steps of a delay cell (about 20 ps at SS) until the
# top's registers meet the lanes' registers, which lie lane_clock_latency
# behind the lane's clock pin at SS (the routed lane's mean, release 2.0).
set clock_port             clk
set apb_clock_port         pclk
set trunk_buffer           BUFx12f_ASAP7_75t_SL
set trunk_step             100.0
set lane_tap_offset        4.0
set lane_clock_latency     280.0
set delay_cell             BUFx4_ASAP7_75t_L
set delay_cell_step        20.0
set max_delay_cells        16
set store_clock_lead       50.0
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

# Stream and AXI4 inputs, timed against clk: hold repair moves their minimum delay 12 ps
# earlier in the flow's sessions. Flat with the lanes, the register nearest
# the mean arrival came 9 to 13 ps earlier at FF than the top's own (run
# T11), and two ingress inputs missed hold by 0.6 ps there.
set port_hold_guard        12.0
set port_hold_clock        clk
set port_hold_ports        {s_axis_* m_axis_* m_axi_*}
set hold_margin            -0.1
set port_buffer            BUFx4_ASAP7_75t_L

# The ECO loads SS and FF together, which moves the mean clock arrival that
# port budgets count from by a few ps against sign-off's one-corner runs
set eco_setup_margin       10
set eco_max_slew           290

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------
# Global route keeps a tenth of every layer's tracks for the detailed
# router. A quarter, as in the lane, overflowed at the store's pin edges
# (1.4% of the die over capacity), where 1,000 SRAM pins face each channel.
set route_adjustment        0.10
set route_layer_adjustments {}
set route_repair_design     0
set route_allow_congestion  1
# Decap cells go first, so that the rows take a few thousand fill cells
# rather than hundreds of thousands of one-site fillers
set fill_cells              {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
